Hand-off views from run r4
==========================

The views were first built by ``make views`` on run r4's final database,
with the abstract written by ``write_abstract_lef -bloat_occupied_layers``.
That abstract covers every used layer, M1 to M9 and the implants, with one
rectangle over the whole block::

    LAYER M7 ;
     RECT  0 0 233.712 304.56 ;

so no chip net could cross on a reserved M7 track and nothing could stand in
the keep-out. ``flow/views.tcl`` now writes the abstract itself from the
database. On run r4's database its log reads::

    abstract: 913 reserved M7 tracks, 0 shapes in their openings, 0 shapes in the keep-out

The old abstract is kept as ``tests/cases/abstract/bsu_bloated.lef``, the
failing input of the abstract check.

Abstract check
--------------

``make abstract-check`` on both abstracts, with the pin order of run r4:

.. list-table::
   :header-rows: 1

   * - Part
     - Own abstract
     - Bloated abstract
   * - tracks: reserved M7 tracks over an R0, MX, MY and R180 copy on their
       grids
     - all 913 open in each copy
     - all 913 closed in each copy
   * - tracks: an MY copy on the R0 grid
     - all 913 closed (so MY needs its own grid)
     - all 913 closed
   * - R0, MX, MY, R180: pin order against the abstract
     - 275 pins on their edge, layer and position
     - the same
   * - R0, MX, MY, R180: abstract shapes in the keep-out
     - none
     - on the six implants and M1 to M9
   * - R0, MX, MY, R180: a net to every pin and to two cells in the
       keep-out, routed on M1 to M7
     - no router marker, every net routed
     - the global router leaves congestion (GRT-0116)

Two things came up on the way. An MY copy at x = 0.048 + 0.256 n puts its
reserved tracks on the chip's, but its south pins then lie off the chip's M5
tracks (by 24 nm at n = 78), and the detailed router stopped with::

    [ERROR DRT-0073] No access point for u_MY/cfg_ack (bsu).

With one more M5 track pattern through the mirrored pins every pin routed,
so the integration notes ask for that pattern over MY and R180 copies. And
the detailed router stalls in its set-up (at ``Init gr pin query``, still
there after four minutes) once a test net crosses a copy on M7, with as
few as six nets and with guides read from a file, so the reserved tracks are
judged from the abstract's shapes: a chip wire on the track must keep the
M7 spacing to every M7 shape of the copy over its whole height.

The committed views
-------------------

``views/`` holds the abstract, the pin order and the Liberty files at SS
and FF, all from run r4's final database. ``signoff run --only rebuilt``
passes on them (the LEF and the pin order byte for byte, the Liberty by
entry). The sign-off command compares the LEF and CSV files byte for byte,
so a changed header line there fails, while Liberty comments are ignored.

Timing model against the block
------------------------------

The SS model was compared once with the block's own timing at the port
budgets. The block was timed flat on the final database with its extracted
parasitics and the constraints that the model was written from (no port
drivers, source latency 0). The model was timed in a wrapper with the same
budgets, taken from the mean clock arrival at the port registers that the
sign-off command gave (323.0 ps for ``clk_core``, 62.6 ps for ``clk_cfg``,
run r4), with no derate at the wrapper. Worst slack per port group, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, block
     - Setup, model
     - Hold, block
     - Hold, model
   * - ``mf_seq``
     - 192.9
     - 218.1
     - 111.0
     - 179.2
   * - ``mf_valid``
     - 285.5
     - 306.1
     - 69.6
     - 135.4
   * - ``mf_ready``
     - 284.3
     - 298.8
     - 165.8
     - 174.3
   * - ``ec_ready``
     - 37.6
     - 66.5
     - 94.9
     - 162.6
   * - ``ec_data``
     - 131.6
     - 147.8
     - 104.2
     - 109.8
   * - ``cfg_wdata``
     - 2,419.0
     - 2,424.6
     - 76.2
     - 97.1
   * - ``cfg_rdata``
     - 2,460.7
     - 2,460.3
     - 89.6
     - 106.9
   * - ``scan_in``
     - 412.1
     - 435.1
     - 7.8
     - 68.9
   * - ``rst_core_n``
     - 882.0
     - 1,235.0
     - none
     - none

Over all ports the model reads up to 29 ps more setup slack on the
``clk_core`` inputs, up to 16 ps more on the outputs, and up to 70 ps more
hold slack on the inputs. That is about what the block's 5% derates take
from its data and clock paths, which the model's check arcs leave out.
With the 5% cell derate applied at the wrapper, the outputs turn 13 ps
pessimistic (``ec_data[0]`` 140.1 against 153.6) and the inputs don't move.
The reset pins differ most, since the model turns their
``-ignore_clock_latency`` bound into a setup arc. The top should therefore
judge margins below these figures by flat timing with the netlist and SPEF.

Not checked
-----------

The FF model was not compared. The views of the final sign-off run are
not built yet: until ``make views-commit`` brings them into ``views/``, the
rebuilt check of that run compares them with run r4's and fails.

Release 1.0.1 compares both models at both corners in every sign-off run
(``make model-check``) and fits them to the block's own timing; its run
record "Hand-off views of release 1.0.1" gives the causes and figures.
