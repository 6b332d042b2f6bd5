Metal-only ECO of the cut count (trials eco2-01 to eco2-27)
===========================================================

Release 2.2 takes the per-search cut count (Epsomite-ACQ interface and behaviour, section Reports) into release
2.1's routed top on spare cells alone. ``flow/cut_count_eco.tcl`` runs on a copy of top-55's final database as the
flow variant ``eco``. The trials below ran in the developers' build, one after another, each on the same start
database and with 8 threads, and each was judged by the script's own checks (no cell added, removed or moved, no
routing violation or open, no antenna), by the layer XOR against release 2.1's GDS (``scripts/gds_xor.py``) and,
from eco2-20 on, by ``signoff run signoff/acq_top_eco.toml --only`` with frozen, electrical, slack and goals.

The logic
---------

Each count bit takes ``done ? 0 : next`` (bit 0 ``done ? cut : next``), where ``next`` is release 2.1's next state
and ``done`` the done word's register. The spares hold no AND gate, so a bit takes either an inverter and a NOR
(``nor(not next, done)``) or a mux2 whose A1 stays on its tie net. Bit 0 takes a mux2 with the cut on A1, or an
a22oi of (next, not done) and (cut, done) behind an inverter. The cut is the enable's a21oi without its saturation
term: ``not idle and (stream reset or header taken)``, on a header term of its own and behind a buf_2 for the
400 um to the count. Equivalence proves the result register by register against the patched RTL's synthesis.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trials
     - Change
     - Result
   * - eco2-01 to eco2-03
     - First route: spares by distance, the changed nets' wires destroyed, held to Metal2 and Metal3
     - Clean route in 3 s, but 257 nets changed wiring, the clock trunks among them, and 11 layers differed,
       TopMetal1 and TopVia1 included
   * - eco2-04, eco2-05
     - Every other net with wire near the change held as special wiring
     - ``DRT-0073``: no access point for the outputs of a mux2 and three inverters, shut in by held Metal2 wires
       (the release left those outputs open, so no way out was ever kept)
   * - eco2-06
     - Nets over the used spares left free
     - 183 nets changed, TopMetal1 still among the layers
   * - eco2-07 to eco2-09
     - Only nets with wire above Metal3 held; spares with a covered pin passed over; free nets kept to Metal2 and
       Metal3; loads on nets above Metal3 joined after the global route
     - 110 to 121 nets; 9 layers, no TopMetal. The held copies beside the nets' own wires read as 91,241 cut
       shorts, so the router reported a layout that does not close while its result was clean
   * - eco2-10, eco2-11
     - The done flag taken from a copy on the low layers
     - One copy with eight new loads read 1.17 ns of slew
   * - eco2-12 to eco2-14
     - The done loads spread over nine copies within a fanout of 8; an o21ai as inverter and an a22oi as NOR where a
       group had run out
     - Routed clean; a count bit at -0.106 ns in the flow's timing, with 0.95 ns of slew behind the stand-in cells
   * - eco2-15 to eco2-19
     - Natural cells only, bits by slack, held nets' own wires detached while the router runs
     - No artefact left, but with every net above Metal3 held the route did not close (17 to 50 violations after
       30 passes); stopped
   * - eco2-20, eco2-21
     - Only clock nets and nets on the TopMetal layers held
     - Routed clean in a minute; 272 nets, 8 masks; sign-off: equivalence, frozen and slack pass, electrical fails on
       the header term's inverter at a fanout of 9
   * - eco2-22
     - The header term rebuilt from the nor2b's own inputs (taken and header, 5 and 3 loads)
     - Electrical passes; sign-off setup +0.423 ns, on count bit 3 through a nand2 and an a21oi 147 um away
   * - eco2-23
     - Bits served in the order of their predicted slack
     - +0.234 ns on bit 2: its own xor2 drove 130 um to a stand-in pair
   * - eco2-24
     - A mux2 that clears a bit, one cell with a buffered output, as the other kind
     - Sign-off setup +0.507 ns and hold +0.082 ns, release 2.1's own worst paths; all eight bits fit in two groups;
       but a free net that had reached Metal4 came back on TopMetal1 (10 masks)
   * - eco2-25
     - Free nets near the change kept to the highest layer that they reach
     - 8 masks (Metal2 to Metal5, Via1 to Via4), TopMetal untouched; setup +0.507 ns, hold +0.082 ns; 300 nets
       routed again (``nets_rerouted``); but the own trunk check failed: a free net on Metal5 passed 0.216 um from a
       held trunk, against the rule's 0.42 um, since special wiring carries no non-default rule
   * - eco2-26
     - A held trunk's copy widened by its rule's extra spacing (0.21 um a side)
     - Spacing met, but one trunk, held only where it crossed the changed nets' guides, gained 0.84 um of Metal2 and
       0.48 um of Metal3 8 um from its driver
   * - eco2-27
     - Every clock net and every net on the TopMetal layers held (1,196 nets)
     - Trunk check 10 of 10 with release 2.1's own figures; 8 masks; setup +0.507 ns, hold +0.082 ns; 423 nets
       routed again

The final script is that of eco2-27, which the release's clean run repeats. Holding the clock nets everywhere made
the router move more of the other nets: 253 neighbours in eco2-25, 376 in eco2-27.

Findings
--------

- Spare outputs are open in the release, so the router never kept a way out for them. A fixed Metal2 wire across
  such a pin leaves it no access at all. The script passes over a spare where a quarter or more of a pin that the
  change uses lies under a held net's Metal1 or Metal2.
- A net whose pins change inside the incremental session gets new global-route guides, and the router takes off
  the parts of its old wire that leave them. Joined after ``global_route -end_incremental``, such a net keeps its
  wire and gains a branch; the trials lost Metal4 wire of five such nets until this was done.
- Holding the upper layers of every net made the route unsolvable near the spares; holding the clock nets and the
  TopMetal wires alone, and keeping every free net to the layers that it reaches, routed at once and left the
  TopMetal layers and the clock trunks as they were. The price is Metal4, Via3, Metal5 and Via4 among the masks.
- The count bits lose 1.2 to 1.8 ns each on the two ways to a group 90 to 150 um away and back; release 2.1 left
  them 2.0 to 2.8 ns of slack in the flow's timing, so the nearest groups and the single-cell mux2 decide the
  result.
- The flow's timing in the ECO reads the routed wires with the LEF's via resistance
  (runs/parasitics-flow-vs-signoff.rst) and came within 0.3 ns of sign-off on the count's paths.
