r16: whole make signoff with the output hold margin and the higher SRAM lead aim
==================================================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
bf4730c, with an empty HOME, 21:05 to 23:19 (frozen flow and sign-off 65
minutes, ECO and its sign-off 69 minutes). Beside it, the ECO stages of
bf4730c were run on run r12's database in a checkout of their own (r16e, and
r16f with ``ECO_ROUTE_SRAM_LIMIT=0.5`` to exercise the routing stage's
electrical round).

Changes against r12:

* The flow's own mode holds ``cmd_ready`` and the video outputs to a minimum
  output delay of -0.2 ns, so that the flow repairs their hold against the
  neighbours' later trees (r12: -0.005 ns at fast).
* The SRAM lead aims at 1.24 ns on the estimate instead of 1.15 ns (r12:
  pair 0 at 0.946 ns with extraction).
* The ECO's swap stage buffers SRAM outputs above 60% of 64 fF (80% before),
  and its routing stage extracts the routed wires and buffers what is over
  (r15: ``A_DOUT[17]`` from 49.2 to 65.4 fF).

Frozen database
---------------

.. code-block:: text

   SIGNOFF PASS rfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   clock_figures: slow    sram_lead_pair0_least          1.082 ns  limit 1.0 to 1.3  ok
   clock_figures: slow    sram_lead_pair0_most           1.255 ns  limit 1.0 to 1.3  ok
   port_timing: fast  command  hold  worst slack  -0.007 ns  MISS
   port_timing: fast  video    hold  worst slack   0.062 ns  ok

Setup +0.622 ns at slow (r12: +0.185), hold +0.047 ns at fast, 41,436
standard cells, 104 hold buffers (0.25% of cell area), IR drop 0.170%. The
SRAM leads at slow on sign-off's extraction are 1.082 to 1.255 ns (pair 0),
1.177 to 1.255 (pair 1), 1.184 to 1.252 (pair 2) and 1.178 to 1.212
(pair 3). The video outputs now pass hold against the neighbours, but
``cmd_ready`` misses by 0.007 ns: the budgets count from the reference
register's early (derated) arrival, 1.117 ns at fast, and the neighbours'
modelled tree stands at 1.328 ns, 0.211 ns later, so a margin of 0.2 ns was
short. The next run uses 0.3 ns.

ECO database
------------

The swap stage replaced 12,259 banned instances (104 delay gates among them)
and buffered 129 nets; the routing stage's extraction found no net over its
limit and no SRAM output above 95% of 64 fF, so the electrical round did not
run. Sign-off of the ECO: setup +0.419 ns at slow, hold +0.051 ns at fast,
no slew, capacitance or fanout pin over, DRC, LVS, frozen, equivalence and
the rest passed; the verdict was ``SIGNOFF FAIL rfe_eco`` only because the
pending row for the r15 capacitance miss was still listed while nothing
failed under it. ``make eco-clock`` missed the SRAM lead at slow:

.. code-block:: text

   clock_figures: slow    sram_lead_pair0_most           1.301 ns  limit 1.0 to 1.3  MISS
   clock_figures: slow    sram_lead_pair3_most           1.318 ns  limit 1.0 to 1.3  MISS

Under the late kit the leads rose by 0.04 to 0.11 ns over the frozen
database (pair 3 from 1.178 to 1.212 ns to 1.227 to 1.318 ns): the new
capacitance and the rerouted clock leaves of the swapped scan flops slow the
register tree more than the SRAM branch. The swap stage's own timing, on the
start database's wires, read pair 3 at 1.185 to 1.226 ns, so the rise comes
with the routing and can only be seen after it. Insertion delay rose to
2.916 ns and skew to 0.393 ns, both within their limits.

Trials beside it
----------------

* r16e, the ECO of bf4730c on r12's database: swap 122 nets buffered, route
  found nothing over, own timing setup +0.405 ns and hold +0.028 ns, and
  sign-off electrical passed (worst SRAM output 40.96 fF against 64). The
  checkout held no synthesized netlist, so equivalence, gate simulation and
  size could not run there.
* r16f, the routing stage alone on r16e's swap database with the SRAM output
  share lowered to 0.5: the round buffered 12 SRAM outputs, routed 24 nets
  again, and left no antenna violation and nothing over (2,356 s).

Decisions: the flow's output hold margin becomes 0.3 ns, and the SRAM lead
needs a step after the ECO's routing, where the rise can be read.
