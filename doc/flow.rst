Implementation flow
===================

The flow builds both levels of Kilkeel-LZC from RTL to GDS and hand-off views with the project's
own Tcl for Yosys and OpenROAD. It has one script per stage, shared by both levels and driven by
make. Each stage reads the database of the stage before it from ``build/LEVEL/`` and writes its
own there, with a key file that holds the hashes of its inputs and the values of its settings.
A stage therefore runs again only when the content of an input or a setting changes. Thread
counts are fixed (``THREADS``, and ``ROUTE_THREADS`` = 8 for detailed routing and the ECO round;
``make signoff`` pins both at ``SIGNOFF_THREADS`` = 14), so that a run repeats byte for byte.

``lz_engine`` is built first. ``lz_cluster`` reads the partition's routed views (the LEF abstract
and the SS, TT and FF Liberty models), and make builds them when the top needs them. ``LEVEL``
selects the level and defaults to ``lz_engine``.


Files
-----

=================================  ============================================================
File                               Contents
=================================  ============================================================
``Makefile``                       stage rules, stage keys and the defaults of the later stages
``flow/tech/setup.tcl``            technology set-up and cell lists from the installed platform
``flow/tech/rc_LEVEL.tcl``         per-layer wire and via RC before extraction, one per level
``flow/tech/fit_rc.py``            fits ``rc_LEVEL.tcl`` to a routed level and its extraction
``flow/scripts/*.tcl``             one script per stage, the same for both levels
``flow/LEVEL.mk``                  a level's settings, counted from the floorplan on
``flow/LEVEL.eco.mk``              the ECO round's settings, counted from that stage only
``flow/LEVEL/*.tcl``               the level's outline, macro, pin and grid scripts, and its
                                   stage hooks
``checks/checks.mk``               the project's own checks, run by ``make checks``
=================================  ============================================================

A stage hook is a script named by an environment variable in ``flow/LEVEL.mk`` and sourced by
the stage script at a fixed point. A hook counts towards the key of the stage that sources it,
so editing it runs that stage and the later ones again, but not the earlier ones. Only the top
has hooks:

==========================  ================================  ============  ==========================
Variable                    Scripts in ``flow/lz_cluster/``   Stage         Work
==========================  ================================  ============  ==========================
``PDN_POST_TCL``            ``bump_pins.tcl``, ``bumps.tcl``  pdn           supply pins at the bumps
``GLOBAL_PLACE_PRE_TCL``    ``global_place_pre.tcl``,         global_place  clock trunk and H-tree
                            ``clock_trunk.tcl``,                            built and fixed, register
                            ``fences.tcl``                                  groups held in boxes
``PLACE_PRE_TCL``           ``fences_release.tcl``            place         held registers released
``PLACE_REPORT_TCL``        ``place_report.tcl``,             place         functional figures with
                            ``trunk_latency.tcl``                           ``scan_en`` and
                                                                            ``test_mode`` at 0, trunk
                                                                            latency
``CTS_PRE_TCL``             ``clock_branches.tcl``            cts           band branches from the
                                                                            H-tree root
``CTS_POST_TCL``            ``clock_balance.tcl``,            cts           branches brought to the
                            ``clock_procs.tcl``                             partitions' mean sink
                                                                            arrival
``ROUTE_PRE_TCL``           ``route_pre.tcl``                 route         hold cells behind input
                                                                            port buffers removed
``ROUTE_CLOCK_TCL``         ``route_clock_balance.tcl``,      route         branches balanced again
                            ``clock_procs.tcl``                             on the global routes
==========================  ================================  ============  ==========================


Stages
------

======================  ====================  ==========================================================
Target                  Script                Writes in ``build/LEVEL/``
======================  ====================  ==========================================================
``make tech``           ``setup.tcl``         ``build/tech/asap7.tcl``, ``cells.tcl``, ``lib/``
``make synth``          ``synth.tcl``         ``synth.v``, ``synth_stat.txt``, ``synth_check.txt``
``make floorplan``      ``floorplan.tcl``     ``floorplan.odb``
``make pdn``            ``pdn.tcl``           ``pdn.odb``
``make global_place``   ``global_place.tcl``  ``global_place.odb``
``make place``          ``place.tcl``         ``place.odb``, ``reports/place.rpt``
``make cts``            ``cts.tcl``           ``cts.odb``, ``reports/cts.rpt``
``make route``          ``route.tcl``         ``global_route.odb``, ``route.odb``, ``route.spef``,
                                              ``reports/global_route.rpt``, ``route.rpt``,
                                              ``route_drc.rpt``
``make eco``            ``eco.tcl``           ``eco.odb``, ``reports/eco.rpt``
``make finish``         ``finish.tcl``        ``final.odb``, ``final.def``, ``final.v``
``make gds``            KLayout               ``final.gds``
``make views``          ``views.tcl``         ``views/LEVEL.lef``, ``views/LEVEL_ss.lib``, ``_tt.lib``,
                                              ``_ff.lib``, and with ``VIEW_SOURCE=final`` the netlist,
                                              SPEF and SDC
``make rc``             ``fit_rc.py``         ``flow/tech/rc_LEVEL.tcl`` (committed)
``make handoff``        ``handoff_*.tcl``     ``handoff/``: GDS, LEF, netlist, SS, TT and FF models and
                                              SPEF, func and shift SDC of both levels, read back by
                                              ``make check-views``
``make image``          ``image.tcl``         a layout picture of ``VIEW_SOURCE``
======================  ====================  ==========================================================

Every stage report gives the setup WNS and TNS at SS, the hold WNS at FF, the cell count, the
SLVT share and, from the tree on, the clock insertion and skew at SS and FF without derates.
``make signoff`` builds the partition to GDS and its routed views, runs its sign-off on four
threads while it builds the top to GDS, then runs the top's sign-off and every own check. ``make ci-place`` takes the partition
through global placement and ``make ci-synth-top`` synthesizes the top, as CI runs them.

Stage times of ``make signoff`` on a clean clone of 27673a6, the release, at 14 threads
(runs/flow_1.0.rst), in seconds:

==========================  ==========  ==========
Stage                       lz_engine   lz_cluster
==========================  ==========  ==========
synthesis                   13          19
floorplan                   6           7
power grid                  24          151
global placement            65          669
placement                   77          49
clock tree                  64          118
route                       729         7,916
ECO round                   none        4,040
finish and GDS              12          25
views, three corners        71          none
==========================  ==========  ==========

The partition's sign-off took about 6.5 minutes beside the top's stages, the top's about 28
minutes and the own checks about 11. The whole target took 4.6 hours. Detailed routing is most
of the top's route stage (46 minutes) and of its ECO round (two runs of about 32 minutes).


Technology set-up
-----------------

``make tech`` runs ``flow/tech/setup.tcl`` on the installed platform
(``$FLOW_HOME/platforms/asap7``), which is read in place. The script takes the Liberty file
templates of the platform's configuration for its WC, TC and BC corners as the ``ss``, ``tt`` and
``ff`` corners, fills them in for the R, L and SL flavours, and unpacks the compressed ones into
``build/tech/lib``. It fails on a missing file. ``build/tech/asap7.tcl`` then names, for every stage, the Liberty files
of each corner and flavour, the memories' typical-only Liberty and LEF, the technology and cell
LEFs, the cell GDS, the track script, the extraction rules, the site, the tap cell and the tie
cells.

The cell lists in ``build/tech/cells.tcl`` are built from the cell names in the slow Liberty of
each flavour:

============================  ===============================================================
List                          Cells
============================  ===============================================================
``dont_use``                  drives under x1 (``xp``, ``x1p``), delay cells (``HB*``), and
                              flops and gates that the design never needs: ``DFFHQx4``,
                              ``DFFASRHQN*``, ``DFFL*``, ``SDFL*``, ``DHL*``, ``DLL*``,
                              ``ICGx1``
``synthesis_dont_use``        scan flops and clock gates (``SDF*``, ``ICG*``)
``slvt``                      every SL cell
``hold``                      the L and R delay cells (``HB*``)
``clock_buffers``             L buffers of x2 drive and up
``clock_inverters``           L inverters of x2 drive and up
``clock_gates``               L and R clock gates of x2 drive and up
============================  ===============================================================

The three rules of the cell lists are applied as follows:

- Clock nets carry only buffers, inverters and clock gates of x2 drive and up. Drives under x1
  are barred everywhere, and the clock gate wrapper instantiates an ICGx2. The tree stage takes
  its buffers only from the level's ``CTS_BUFFERS`` (BUFx4 and up) and adds no dummy loads, and
  the top's trunk uses BUFx16f. The partition's gate is swapped for an ICGx4 at the tree stage.
- Delay cells are used only by hold repair. They are barred everywhere and released only around
  the hold repair of the tree stage, the route stage and the ECO round, whose cells are named
  ``hold*``.
- SLVT stays at or below 25% of the cells. Synthesis maps to LVT without SLVT. The partition's
  repair may use SLVT (``SLVT_REPAIR`` = 1), and the top's may not, so at the top SLVT comes only
  from the tree buffers and the ECO round's swaps. The place stage fails when the share passes
  ``SLVT_CAP`` (0.25).

No stage reads the three clock lists, so they document the rule rather than enforce it.
``make check-cells-LEVEL`` holds the final netlist to all three rules. It follows every net from
``clk`` and ``pclk`` to the clock pins and fails on any cell there that is not a buffer, inverter
or gate of x2 and up. It also fails on a delay cell in the synthesized netlist or a delay cell not
named by hold repair, and on an SLVT share over 25%. On the top of d0c9c7d the clock nets carry
607 cells from BUFx4 to BUFx16f, the 2,950 delay cells all come from hold repair, and SLVT is 971
of 40,589 cells (2.4%). The partition's share is 1.2% (``make signoff`` at f21ba3f,
runs/lz_cluster_eco6.rst).


Wire RC before routing
----------------------

Placement, the tree stage and global routing estimate wires with ``flow/tech/rc_LEVEL.tcl``
(``RC_FILE``). It sets the resistance and capacitance of each routing layer, the resistance of
each via cut, and a single figure for placement that takes the routed mix of layers with the via
resistance spread over the wire. M8 and M9 get a resistance only, since the platform gives them
none and the drop analysis needs it.

``make rc LEVEL=...`` runs ``flow/tech/fit_rc.py`` on the routed database of the level, its
global routes and its extraction (``route.odb`` and ``route.spef``), and rewrites
``flow/tech/rc_LEVEL.tcl``, which is committed. Each level is fitted on its own routed nets over
20 um, with the nets on a non-default rule left out. Via resistance is fitted on the routed
wires' real cuts. Wire R and C are fitted on the lengths that the global-route estimate reads
(its routes run gcell to gcell, with pin stubs to the gcell centres), by least squares on the
relative error, and each layer's C is then moved to the layer's most common coupling, where the
most nets fall within 15%, with the mean error held within 2.5%. M1 carries no routed wire and
takes M2's capacitance. The placement estimate (``set_wire_rc -signal``) takes the extracted R and
C per um of routed wire, and clock wires are estimated on M5. The fits and the two attempts before
them are in runs/rc_correlation.rst.

======  ======================  ======================  ======  ==================
Layer   ``lz_engine`` R, C      ``lz_cluster`` R, C     Via     R (ohm a cut),
        (ohm/um, fF/um)         (ohm/um, fF/um)                 engine, top
======  ======================  ======================  ======  ==================
M1      70.4, 0.151             70.4, 0.182             V1      18.0, 17.9
M2      33.0, 0.151             31.4, 0.182             V2      18.2, 18.3
M3      34.5, 0.149             32.1, 0.150             V3      18.2, 18.2
M4      19.2, 0.174             18.9, 0.200             V4      12.4, 12.5
M5      18.6, 0.153             18.8, 0.172             V5      12.7, 12.7
M6      10.5, 0.149             11.4, 0.179             V6      8.2, 8.6
M7      12.5, 0.147             12.2, 0.161             V7      8.2, 8.2
M8      8.4                     8.4                     V8      6.3, 6.3
M9      8.9                     8.9
======  ======================  ======================  ======  ==================

The partition never routes on M7, so its M7 figures are the platform's.

``make check-rc-LEVEL`` runs the estimate that the flow makes before detailed routing
(``estimate_parasitics -global_routing`` on the global routes kept in the final database) and
compares it with a fresh extraction of the same database, with the platform's rules, on every
routed net over 20 um. It also prints the figures applied to the routed wires alone. The
specification asks for a mean error within 5% and nine nets in ten within 15%, at both levels.
``make fault-rc-LEVEL`` plants every layer's C 20% high, and the check fails it.

.. list-table:: Correlation of wire RC before routing with extraction
   :header-rows: 1

   * - Level
     - RC file
     - Nets compared
     - R, mean error and nets within 15%
     - C, mean error and nets within 15%
     - Run
   * - ``lz_engine``
     - its own fit (4eeb0d4)
     - 2,062
     - -1.0%, 92.0% (pass)
     - +2.0%, 62.0% (miss)
     - the release run of 27673a6 (runs/flow_1.0.rst)
   * - ``lz_cluster``
     - its own fit (6a83e6d)
     - 16,603
     - -0.6%, 93.3% (pass)
     - +3.1%, 63.2% (miss)
     - the release run of 27673a6 (runs/flow_1.0.rst)
   * - ``lz_cluster``
     - its own fit (6a83e6d)
     - 17,566
     - -0.6%, 93.1% (pass)
     - +2.9%, 67.2% (miss)
     - the routed top of d0c9c7d that the figures were fitted on (runs/rc_correlation.rst)

The mean error holds at both levels. The spread is coupling to neighbours on the same layer: a
net with a neighbour along under a tenth of its length reads about 38% high, one with neighbours
along 70% or more about 27% low, and within such a band the spread is 5 to 12%. No per-layer
figures put more than 66% of the partition's nets or 69% of the top's within 15% in the
estimate, and no step of the flow before detailed routing sees neighbours. Both misses stand in
signoff/pending.


Settings by stage
-----------------

Times are in ps and lengths in um.

==============  ================================  ========================  ==========================
Stage           Setting                           ``lz_engine``             ``lz_cluster``
==============  ================================  ========================  ==========================
synthesis       ``CLOCK_PERIOD``                  943                       943
synthesis       ``SYNTH_BLACKBOXES``              none                      ``lz_engine``
floorplan       ``DIE_AREA``                      114.048 x 124.2           629.568 x 314.82, from
                                                                            the partition's abstract
floorplan       ``CORE_AREA``                     1.08 inside the die       1.08 inside the die
floorplan       ``MACRO_ORIENTATIONS``            R0, MY                    R0, MY, MX
floorplan       ``MACRO_HALO``                    1.08                      2.0
floorplan       ``TAP_DISTANCE``                  25                        25
floorplan       signal pins                       north edge, M5            west and east edges, M4
floorplan       clock pin                         south edge middle, M5     south edge, M5
pdn             ``PDN_M5_PITCH``                  2.7                       5.4
pdn             ``PDN_M6_PITCH``                  5.4                       5.4
global_place    ``PLACE_DENSITY``                 0.62                      0.55
global_place    ``SCAN_CHAINS``, ``SCAN_FIRST``   8, from 0                 10, from 64
global_place    ``SCAN_OWN_CLOCKS``               none                      ``pclk``, last chain
global_place    routing layers                    M2 to M6                  M2 to M7
place           ``PLACE_SETUP_MARGIN``            80                        80
place           ``SLVT_REPAIR``, ``SLVT_CAP``     1, 0.25                   0, 0.25
cts             ``CTS_BUFFERS``                   BUFx4 to BUFx12f, SL      BUFx4 to BUFx12f, SL
cts             root and memory buffers           BUFx12f SL                BUFx12f SL
cts             ``CTS_CLOCK_GATE``                ICGx4 L                   none
cts             clusters (sinks, diameter)        20, 40                    16, 30
cts             ``CTS_SETUP_MARGIN``              40                        40
cts             ``HOLD_MARGIN``                   15                        15
cts             trunk                             none                      BUFx16f L, at most 200
                                                                            apart
cts             branch balance                    none                      BUFx4 SL, 8 ps tolerance
route           clock layers                      M4 and up                 M4 and up
route           ``ROUTE_ADJUSTMENT``              0.25                      0.25
route           ``ROUTE_SETUP_MARGIN``            25                        25
route           ``ROUTE_HOLD_SETUP_MARGIN``       35                        25
route           ``ROUTE_SLEW_MARGIN``             20%                       40%
route           ``ROUTE_START_SLACK``             0                         -150
route           ``ROUTE_HOLD_ROUNDS``             2                         2
route           ``ROUTE_GUARD_LAYER``             none                      M8
eco             ``ECO``                           off                       on
eco             ``ECO_SETUP_MARGIN``              10                        20
eco             ``ECO_HOLD_MARGIN``               5                         5
eco             ``ECO_CLOCK_HOLD_SETUP_MARGIN``   10                        10
eco             ``ECO_HOLD_BUFFERS``              1                         1
eco             ``ECO_WIDE_WIRES``                0                         1
eco             ``ECO_CLOCK_SLEW``                60                        62
eco             ``ECO_SLEW_TARGET``               none                      280
eco             ``ECO_PROMOTE_LENGTH``            20                        20
eco             ``ECO_SLEW_SPLIT``, ``_REACH``    400, 40                   400, 40
finish          ``FILL_CELLS``                    decaps x1 to x10 and      decaps x1 and x4 and
                                                  fillers, R, L and SL      fillers, R, L and SL
views           ``VIEW_SOURCE``                   ``place``, or ``final``   ``place``, or ``final``
                                                  for the routed views      for the routed views
==============  ================================  ========================  ==========================

The reason for each unusual value stands beside it in ``flow/LEVEL.mk`` and
``flow/LEVEL.eco.mk``.


Stage by stage
--------------

**Synthesis.** Yosys reads the RTL with ``read_slang`` and flattens it, with the platform's
Kogge-Stone map for adders. Registers keep their RTL names. Flops map to plain LVT flops, which
placement swaps for scan flops, and ABC maps the logic to LVT cells against the clock period with
a BUFx2 driver and a 3.9 fF load. The stage adds tie cells and buffers, and writes the cell count
to ``synth_stat.txt``. At the top, ``lz_engine`` is a black box linked by name.

**Floorplan.** The stage sets the outline and tracks and sources the level's ``macros.tcl`` and
``pins.tcl``. The top's outline is derived from the partition's abstract by ``outline.tcl``. The
stage fails on a macro that is not fixed, not in an allowed orientation, outside the core, off
the manufacturing grid or overlapping another. It then places taps with the macro halo and fails
on any unconstrained endpoint. The top accepts the two first stages of its reset synchronizers,
which only the reset's ``set_max_delay`` times (``ACCEPTED_UNCONSTRAINED``).

**Power grid.** The level's ``pdn.tcl`` defines the grid, and the stage fails on any supply pin
without a net and checks both nets. The partition has M1 and M2 rails, M5 and M6 straps, and its
supply pins on M6. The top adds M7 straps over the whole die and an M8 and M9 mesh under the
bumps, and its hook makes a supply pin at each bump.

**Global placement.** Every plain flop is rebuilt as its scan twin under the same name with
``scan_en`` on its shift enable, and the constraints are read after the swap. Tie cells and port
buffers are added, and timing- and routability-driven global placement runs at
``PLACE_DENSITY``. The scan chains are then stitched by location. The flops are cut into vertical
strips of equal count, one chain a strip, and each chain runs away from its scan output and back.
The flops of a second clock take their own last chains. The stage fails on any unconstrained
endpoint, as the floorplan does. At the top, the hooks build and fix the clock trunk and its
H-tree first, and hold a few groups of registers in small boxes.

**Placement.** The stage repairs slew, load and fanout, then setup to ``PLACE_SETUP_MARGIN``.
Output registers and their port buffers still within 85 ps of the required time go to x4, since
setup repair does not size registers. Setup is reported at SS and hold at FF with ideal clocks.

**Clock tree.** Memory clock pins leave the clock net before the tree is built, and each memory
gets a buffer of its own in parallel with the leaf buffer of its nearest register. The tree is
built from the level's buffers without dummy loads, and a repeater between the root buffer and
the clock gate is taken out. Setup is then repaired to ``CTS_SETUP_MARGIN`` and hold, the first
use of delay cells, to ``HOLD_MARGIN`` past the check at FF. At the top a tree is built only below
each branch's tap, and the branches are brought to the partitions' mean sink arrival.

**Route.** Global routing runs with a quarter of every layer held back and clocks from M4 up. At
the top a guard layer (M8) without capacity keeps M7 open over the partitions. Inside one
incremental global route the stage repairs slew and load, lets the top balance its branches on the
global routes, repairs hold while keeping ``ROUTE_HOLD_SETUP_MARGIN`` of setup on every path it
touches, and repairs setup to ``ROUTE_SETUP_MARGIN``. Slew and load are repaired again wherever
the closed routes read a pin over its limit, and hold is read again on the closed routes and
repaired for up to ``ROUTE_HOLD_ROUNDS`` rounds. Detailed routing starts only when setup at global
route is at least ``ROUTE_START_SLACK``. The routed design is extracted with the platform's rules,
and the report gives the extracted timing.

**ECO round.** A level with ``ECO`` set runs one round of repair on its routed database with the
route stage's extraction. Threshold swaps come first, since the flavours of a cell share its
outline and pins and a swap moves no cell and no wire. They repair setup, then slew, then hold by
slower data cells, and then hold by faster cells on the capture clock. Hold is judged with
``scan_en`` low, as sign-off judges it. Delay buffers take the hold that the swaps leave. With
``ECO_WIDE_WIRES`` the long vertical runs of nets over their slew limit, or over
``ECO_SLEW_TARGET``, move to M7, and far loads and clock pins go behind buffers. Only the changed
nets are routed again, and the round extracts its result. Only the top runs the round.

**Finish, GDS and views.** Filler goes into every gap, and the final database, DEF and netlist are
written. KLayout streams the GDS with the platform's cell GDS and the partitions' GDS. The
memories have no layout and stay empty cells. The view stage writes one timing model a corner
with ``write_timing_model``, propagated clocks and no driving cell, and gives every input pin the
cell libraries' slew limit, since the model's input constraints are scalars read at an ideal
transition. With ``VIEW_SOURCE=final`` it extracts the routed level and also writes the netlist,
the SPEF of each corner and the SDC.


Setup margins
-------------

Setup margin is held back at each stage, so that the routed design lands on the figure of the
stage before it. ``make check-margins-LEVEL`` reads the setup WNS at SS of the place, tree and
route stage reports against their margins, and sign-off's extracted WNS against the tree's. It
fails when a report is older than the one of the stage before, since the figures would then mix
runs.

===========  ========  =========================================================
Stage        Margin    Held for
===========  ========  =========================================================
placement    80 ps     the clock tree's skew and the detours of routing
clock tree   40 ps     routing detours and coupling
route        25 ps     sign-off WNS stays within 25 ps of the post-tree figure
===========  ========  =========================================================

.. list-table:: Setup WNS at SS by stage (ps)
   :header-rows: 1

   * - Stage
     - Margin
     - ``lz_engine``
     - ``lz_cluster``
   * - placement
     - 80
     - +76.3 (miss)
     - +80.3
   * - clock tree
     - 40
     - +50.7
     - +11.7 (miss)
   * - global route, after repair
     -
     - +38.3
     - +14.8
   * - route, extracted by the stage
     - 25
     - +36.6
     - -98.3 (miss)
   * - ECO round, extracted by the round
     -
     -
     - +3.0
   * - sign-off, extracted
     -
     - +34.4
     - +4.6
   * - sign-off against the clock tree
     - within 25
     - 16.3 below (pass)
     - 7.1 below (pass)
   * - run
     -
     - the release run of 27673a6 (runs/flow_1.0.rst)
     - the release run of 27673a6 (runs/flow_1.0.rst)

The partition misses its placement margin by 3.7 ps on ``fetch_credit`` and holds the rest. The
top holds the placement margin and misses the tree margin on input ports whose hold cells cost
about 300 ps at SS. It misses the route margin by 123 ps: global route read +14.8 ps, but its
estimate reads the clock branches 50 to 120 ps late by different amounts, so the branches that
it balanced part by 30 to 60 ps once extracted, against the lane paths from the west band. The
ECO round's threshold swaps close the top at sign-off. All misses stand in signoff/pending.


Release
-------

The flow's first production release is ``flow-1.0``. It is tagged at the release commit, and the
stage times and the correlation and margin tables above give the figures of that commit's
``make signoff`` run on a clean clone, which gave SIGNOFF PASS at both levels. ``signoff run
--release`` passed at both levels on the same build (runs/flow_1.0.rst).

Release commit: 27673a6 (27673a6770ae857750ed266e6df8f6362eee67a1)
