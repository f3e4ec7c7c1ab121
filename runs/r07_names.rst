Run r07: the clock tree with its nets named apart
=================================================

Run r06 failed every check that reads the final netlist, because the
clock-tree hooks gave nets the names of their buffers. The hooks were changed
to add ``_net`` to every net they create (commit 7fda196). The placed database
of r06 was then taken through the clock tree, routing and the final report of
the flow at that commit in the variant ``ctsfix`` (``make do-cts``, then
``do-route do-finish`` on eight threads). No net shares a name with an
instance there, and the clock figures are the same as in r06 to within 10 ps.

The sign-off command then ran the checks that r06 could not:
``signoff run signoff/rfe.toml -D variant=ctsfix --only
gatesim,equiv,rtl,structure,crossings,parasitics,power,ir,slack,electrical,clocks``.
DRC, LVS and the routing checks were not repeated, and the variant has no GDS.

.. list-table::
   :header-rows: 1

   * - Check
     - r06
     - r07
   * - gatesim, equiv, rtl, structure, crossings
     - final netlist does not read
     - pass
   * - parasitics
     - 103 nets without RC
     - pass
   * - power
     - not run
     - 43.1 mW (clock 19.3 mW, macros 8.5 mW)
   * - ir
     - not run
     - 0.169% (2.0 mV), fed at every TopMetal1 pin
   * - setup, slow corner
     - +0.354 ns
     - +0.423 ns
   * - hold, worst
     - -0.107 ns (slow), 43 endpoints at fast
     - -0.031 ns (fast), 2 endpoints; slow +0.008 ns
   * - electrical
     - 8 slew and 7 capacitance pins over
     - the same pins
   * - clocks
     - pass
     - pass

The own four-state simulation and the scan flush passed on the final netlist
of r07 (nine chains, 63 to 615 flops, no mismatch). The drop figure is fed at
every TopMetal1 pin, since ``[power] sources`` is not set, so it is a lower
bound until the chip's feed points are given. The remaining hold miss is
``scan_in[1]`` into the first flop of chain 1, and the electrical misses are
the detoured nets and the tile SRAM's data output, all listed in
``signoff/pending``.
