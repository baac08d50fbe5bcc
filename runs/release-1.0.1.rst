Hand-off views of release 1.0.1
===============================

Release 1.0's layout (run r17) stands. This record covers what changed in
its hand-off: the timing models, the hand-off SDC, the GDS's time records
and the ECO stage's retries. Run v1 is the flow of commit ``4197319`` on a
copy of r17's build, from the ECO stage on (make redid the ECO, the final
stage and the views, since their scripts had changed). Run r18 is a clean
clone of that commit, built and signed off by ``make signoff``.

1.0's models against the block
------------------------------

``make model-check`` times each corner's models in a wrapper, one instance
with every pin on a port, under the hand-off SDC's port constraints: the
budgets resolved to numbers, the constraints' ``BUFx4_ASAP7_75t_R`` on every
input and 5 fF on every output, and the 5% derates on the models' delay
arcs, as the chip times them. It times the block on its final database
with its own constraints, and compares the worst slack at every port edge
(setup and hold, rising and falling). On v1's build with 1.0's models
(``views/`` of ``e674bf3``), the model's slack less the block's, worst in
each group, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``mf_*`` inputs
     - +23.0
     - +28.4
     - +15.5
     - +13.8
   * - ``ec_ready``
     - +25.3
     - +22.8
     - +18.0
     - +13.8
   * - ``cfg_*`` inputs
     - +11.0
     - +11.6
     - +5.8
     - +5.6
   * - ``scan_in``
     - +25.8
     - +23.4
     - +16.6
     - +15.9
   * - outputs (``mf_ready``, ``ec_*``, ``cfg_*``, ``scan_out``)
     - -3.9
     - +31.0
     - -4.8
     - +18.7
   * - ``rst_core_n``
     - +244.2
     - no check
     - +171.5
     - no check
   * - ``rst_cfg_n``
     - +81.3
     - no check
     - +52.4
     - no check

The check failed on 1,684 items, port edges and clock tree paths, among
them every falling reset, which 1.0's models don't time at all. The clock
tree paths (``clk_core`` 210.5 to 265.8 ps rising at SS) did not cover the
block's insertion from the pin (222.0 to 304.3 ps).

Where the differences come from
-------------------------------

Reading OpenSTA's ``write_timing_model`` and timing its output gave four
causes:

- It takes the derates out of the constraints while it writes. Its setup
  arc is the data delay less the clock latency plus the register's setup,
  all at library delay, where the block's own timing adds 5% to the data
  path and takes 5% off the capture clock. The chip's derates reach the
  model's delay arcs but not its check arcs, so the inputs read about 5% of
  their clock latency and data delay too optimistic at each side.
- It times the ports with an ideal slew, where the constraints drive them
  with a BUFx4 (15 to 49 ps at SS); at the clock pin that slew (46 ps)
  slows the whole tree.
- The resets are bounded by ``set_max_delay 909 -ignore_clock_latency``.
  The model turns that into a setup check against ``clk_core`` whose value
  subtracts the clock latency (-211.9 ps at SS), so a wrapper with the same
  bound reads the latency as slack, and it writes the rising reset only.
- It writes one clock-to-output arc per edge, from the latest arrival, and
  one arc can't serve both checks: the block's earliest arrival at an
  output lies 12 to 25 ps below what the 5% derates make of the latest,
  since early paths carry the faster slews of min analysis and other
  edges. Fitted for setup, the outputs still read up to 25.4 ps of hold
  optimism at SS.

Two arcs between the same pins don't help: OpenSTA keeps the first of two
timing groups with the same related pin and type (a second one with
100 ps less delay changed no slack, with or without ``min_delay_flag``, which it
does not read). It does read a library for min and one for max analysis
(``read_liberty -min`` and ``-max``, ``define_scene -liberty_min`` and
``-liberty_max``), so each corner now has two models.

The fit
-------

The view stage writes the raw model as before, in a session of its corner,
then ``flow/handoff.tcl`` times the block with its own constraints and
writes the block's worst slack at every port edge, the slew at every input
and the clock insertion, and ``flow/model_fit.py`` fits the model to them
in the wrapper: each check arc moves by its port edge's difference (a
missing falling constraint is added from the rising one), each
clock-to-output table by the setup difference in the max model and by the
hold difference in the min model, and the clock tree paths take the
block's early and late insertion. Each fit repeats until every port edge
is within 0.05 ps; on v1 the max model took two rounds at each corner and
the min model three at SS and two at FF, in under a second each. The
models also get ``pg_pin`` supplies with a voltage map, a
``max_transition`` on each input (the BUFx4's slew there) and a
``max_capacitance`` of 5 fF on each output.

``make model-check`` on v1 and on r18 (equal to the figure):

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - every input group and the resets
     - +0.00
     - +0.00
     - +0.02 (``rst_cfg_n``)
     - +0.00
   * - outputs
     - -0.02 to -0.01
     - +0.00 to +0.05
     - -0.01
     - +0.01 to +0.04
   * - clock tree paths against the block's insertion
     - equal
     -
     - equal
     -

``tests/cases/faults/optimistic_arc.py`` lowers the setup arc of
``mf_valid`` in the SS max model by 5 ps; the check then fails with
``ss: mf_valid setup rise: model 296.71 ps, block 291.71 ps, 5.00 ps more
optimistic than the block`` (fault ``optimistic_model_arc`` of the sign-off
configuration).

Hand-off SDC
------------

With ``-reference_pin`` a max port delay counts from the reference
register's late arrival and a min one from its early arrival, for inputs
and outputs alike (r17 at SS: 281.29 and 241.93 ps at
``u_estimator.g_gearbox.held_symbol[0][14]``). A first resolution that took
the early arrival for an output's max delay put the outputs' required
times 39 ps off in the wrapper, until the block's path reports showed
which arrival each check uses. ``flow/handoff.tcl`` now writes each
delay as the budget plus (inputs) or less (outputs) that arrival, and the
block timed with the hand-off SDC differs from its own constraints by at
most 0.001 ps at any port edge, at SS and FF.

GDS
---

``scripts/gds_fixed_time.py`` sets the 139 time records of the stream
(the library and each structure) to 2000-01-01 00:00:00 and leaves every
other byte. r17's GDS so treated and a second stream of r17's DEF gave the
same SHA-256, ``fe453ea132eb4e3ed9104f641f4e655ba5f032c104e7afcd2cb954f993e896c3``,
and v1's flow gave the same GDS again, with a DEF equal to r17's byte for
byte.

ECO retries
-----------

On v1 the ECO stage, now with each route attempt in a session of its own,
added r17's one buffer (``load_slew17122``, a BUFx24 on two signal nets)
for a slew miss and routed it clean at its first attempt (835 s). The
retry path was tried on copies of r17's ECO database, at commit
``4197319``:

.. list-table::
   :header-rows: 1

   * - Input
     - Status
     - Log
   * - wires off 20 signal nets, retry file for attempt 2
     - 0
     - ``eco: route attempt 2, 0 markers``, ``eco: 20 nets rerouted``; the
       stage saved, the retry files went, setup and hold as r17's
   * - the same, and M1 and M2 obstructions over the driver of one of
       the 20 nets
     - 3
     - ``stopped: DRT-1231``, wires of 79 nets around the pin taken off,
       retry file for attempt 3
   * - that database, attempt 3
     - 3
     - wires of all 79,237 routed nets taken off, retry file for attempt 4
   * - that database, attempt 5
     - 1
     - ``eco: detailed route failed on the whole block``, nothing saved

make's loop was tried with a stand-in for openroad: statuses 3, 3, 0 gave
success after three sessions, four 3s an error, and 3, 1 an error after
two. The test also showed four faults, fixed in ``e274d0c``: the sweeps
took the wires off clock nets too (7 of the 79, and all 1,468 in the
whole-block sweep), which only the clock route stages keep on their
layers, so they now take signal nets only; the whole-block sweep did not
count its nets; a retry session held ``scan_en`` and ``scan_mode`` at 0
where the first attempt frees them; and the last failure dropped the
router's reason and left the retry files behind. At ``e274d0c`` the first
two cases ran again: the forced DRT-1231 took the wires off 72 nets around
the pin (the 7 clock nets kept theirs) and ended with status 3 and a retry
file for attempt 3 counting 92 nets, and the 20 nets routed clean at
attempt 2 with setup and hold at SS and FF as r17's (+28.9, +47.2, +180.0
and +16.4 ps).

Run r18
-------

A clean clone of ``e274d0c``, ``make signoff SIGNOFF_FLAGS=--record``,
19:19 to 21:25 at 8 threads. The stages through the repair route did what
r17's did (the repair route again took its second attempt, after 4 signal
nets at a pin without access point had lost their wires); the ECO stage
added the one buffer and routed it at its first attempt (778 s). The DEF
equals r17's byte for byte and the GDS has the SHA-256 above. The sign-off
command gave SIGNOFF PASS with 30 checks passed, the rebuilt views 10 of 10
and the faults 5 of 5 among them, and all its figures but a simulation time
equal r17's, so ``runs/signoff.csv`` did not change. Our own checks all
passed; ``make model-check`` gave the figures of v1. ``signoff run
signoff/bsu.toml --release`` on the same build gave SIGNOFF PASS with 31
checks passed, the faults 8 of 8 and the record 19 of 19.

