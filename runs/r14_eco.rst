r14: ECO with drivers held below 85% of their capacitance limit (failed)
========================================================================

``make eco`` (commit 092bea5) on run r12's database, in a checkout of its own.
The swap stage now also buffered every driver above 0.255 pF at slow (85% of
the 0.3 pF limit of most cells), set as a design-wide limit while the
violators were listed, to keep the write-data net of run r13 under its limit
after rerouting. It buffered 128 nets instead of 4 and added 51 hold buffers:

.. code-block:: text

   eco_swap: 128 nets over their slew or capacitance limit, or SRAM outputs near it, buffered at the driver
   [INFO RSZ-0032] Inserted 51 hold buffers.

The ECO's own timing of the final database then showed the clock tree broken:

.. code-block:: text

   eco_time: func  slow    setup_wns    0.130 setup_tns     0.000 setup_endpoints     0 hold_wns   -0.425 hold_tns    -5.033 hold_endpoints    66
   clock_figures: slow    insertion_max                  4.409 ns  limit at most 3.0  MISS
   clock_figures: slow    register_skew                  1.419 ns  limit at most 0.6  MISS

The design-wide limit also applied to the clock tree, whose ``sg13g2_buf_16``
trunks drive up to 0.29 pF under limits of their own well above it, so the
stage put ``sg13g2_buf_4`` stages into the trunks. The run was stopped before
sign-off. The rule now leaves the clock tree, the clock gates and the strong
buffers and inverters alone (commit 6ac7602, run r15).
