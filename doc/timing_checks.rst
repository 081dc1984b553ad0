Timing checks across levels
===========================

Sign-off times each level alone. The tile is timed as its own layout, and the top is timed with every tile as the
tile's Liberty model, so neither run sees a path that crosses a tile boundary with both of its ends in layout, and
neither counts the clock arrival at another level's registers. Three checks of the project cover the rest:

- flat timing of ``wge_top`` with its sixteen ``wge_tile`` instances as netlists, in both modes at SS and FF
- the stage balance of the routed tile at SS
- the clock insertion delay and skew at the registers and SRAMs of both levels

They run from make (``flow/timing.mk``), each writes a short report under ``runs/timing/`` that names its script and
its inputs, and each exits non-zero when it misses. A check that can't run (a missing file, a crash, a warning while
a netlist, a SPEF or an SDC is read, a report that is not found) fails, and nothing is skipped silently.

Targets and inputs
------------------

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Script
     - Reports
     - Fails when
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl`` (``sta``), one session per mode and corner
     - ``flat_MODE_CORNER.txt``, and ``clock_CORNER.txt`` from the ``func`` sessions
     - setup or hold WNS below 0, a crossing class without paths, or any reading fault
   * - ``clock-report``
     - ``scripts/clock_report.tcl``, sourced in a ``func`` session of ``flat_timing.tcl``
     - ``clock_SS.txt``, ``clock_FF.txt``
     - only when it can't run
   * - ``stage-balance``
     - ``scripts/stage_balance.tcl`` (``openroad``)
     - ``stage_balance.txt``
     - a spread above 130 ps, or a flip-flop in no group or in two
   * - ``flat-dev-views``
     - ``scripts/timing_dev_views.tcl`` (``openroad``)
     - netlists and SPEF in ``build/timing_dev/tile`` and ``build/timing_dev/top``
     - a tool error

The sessions of a target run one after the other, each with ``FLAT_THREADS`` threads. With ``make -j`` they run
side by side and take that many threads each.

.. list-table:: Make variables
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``FLAT_TILE_OUT``, ``FLAT_TOP_OUT``
     - ``build/signoff/wge_tile``, ``build/signoff/wge_top``
     - output folders of the levels' ``signoff run``, read as ``OUT/layout/final.v`` and ``OUT/parasitics/CORNER.spef``
   * - ``FLAT_CLOCKS``
     - ``propagated``
     - ``ideal`` for inputs without a clock tree
   * - ``FLAT_WIRES``
     - ``spef``
     - ``none`` times without wires
   * - ``FLAT_MODES``, ``FLAT_CORNERS``
     - ``func shift``, ``SS FF``
     - sessions of ``flat-timing``
   * - ``FLAT_PATHS``
     - 5
     - worst paths listed for each class
   * - ``FLAT_THREADS``
     - 2
     - timer threads
   * - ``FLAT_REPORTS``, ``FLAT_BUILD``
     - ``runs/timing``, ``build/timing_dev``
     - reports, and logs with path details and temporary files
   * - ``BALANCE_DB``, ``BALANCE_SPEF``
     - ``FLAT_TILE_OUT/layout/final.odb``, ``FLAT_TILE_OUT/parasitics/SS.spef``
     - the routed tile; ``placement`` in place of a SPEF estimates the wires from placement
   * - ``BALANCE_CLOCKS``, ``BALANCE_LIMIT_PS``
     - ``propagated``, 130
     - clocks of the stage check and its limit
   * - ``FLAT_DEV_TILE_DB``, ``FLAT_DEV_TOP_DB``
     - ``build/wge_tile/3_2_dplace.odb``, ``build/wge_top/4_dplace.odb``
     - databases that ``flat-dev-views`` exports

Liberty
-------

Every session reads the kit's NLDM libraries of one corner: the LVT and SLVT cells and the RVT ``INVBUF`` library,
which holds the driving cell of the SDC. The sequential libraries are copies in ``build/timing_dev/lib`` in which
the condition ``(ENA) + (!ENA * SE)`` on the falling arc of the ICG cells is dropped, as sign-off drops it.
Otherwise a clock gate that is held open passes no rising edge in OpenSTA, and the registers behind it are untimed
in ``shift``. The SRAMs have typical views only. The constraints derate them by 10% early and late, as sign-off
does, so every figure that passes through an SRAM is an estimate.

Flat timing
-----------

The tile's netlist and the top's netlist are read into one ``sta`` session and ``wge_top`` is linked with the
sixteen instances of ``wge_tile`` as netlists. OpenROAD's ``write_verilog`` writes the tile's own bus ports as
escaped one-bit ports (``\psum_in[3]``) but connects the instances at the top by whole buses, and the two do not
link. The script therefore writes a copy of the tile netlist with its ports regrouped into buses before it reads
it.

The top's SPEF is read once, and the tile's SPEF once for every instance with ``read_spef -path``. Sign-off writes
a file with the divider ``|`` where the flat layout has slashes inside its instance names
(``column[0].u_col/s3_row[1][2]_reg``), while the Verilog reader keeps those slashes escaped. The script therefore
reads each file from a copy with the slashes escaped and the divider ``/``, and the tile's copy has its port nets
written as bus bits. OpenSTA joins the top's and the tiles' networks at the tile pins. After reading, every driver
without parasitics that loads a cell pin is a failure. Tie cells and unused inputs are left out,
because their nets carry no transition.

The constraints are ``constraints/wge_top.func.sdc`` and ``constraints/wge_top.shift.sdc``, sourced with
``::clock_tree_built`` at 1 and every clock propagated, as sign-off reads them. Derates, uncertainty and port
budgets come from the SDC alone. One session times one mode at one corner, because with several corners loaded a
generated clock's latency mixes them.

A path that crosses a tile boundary passes one of the tile's pins. The crossing classes are found with
``find_timing_paths -through`` on those pins, keeping the worst path to every endpoint.

.. list-table:: Crossing classes
   :header-rows: 1

   * - Class
     - Startpoints
     - Through
     - Endpoints
   * - tile to tile
     - clock pins of the tiles' registers
     - the tiles' input pins except ``clk``
     - in a tile
   * - top to tile
     - the top's registers, SRAM clock pins and input ports
     - the tiles' input pins except ``clk``
     - in a tile
   * - tile to top
     - clock pins of the tiles' registers
     - the tiles' output pins
     - outside every tile

The report gives setup and hold WNS and TNS of the whole design and of each class, the worst paths of each class,
and the worst endpoints of each path group. The full worst path of each class is written to
``build/timing_dev/flat_MODE_CORNER.paths.txt``.

The netlists are checked before timing. A tile instance count other than 16 stops the check, and so does a link
warning. An output port or tile output whose net has more than one driver fails the check and is
listed in ``build/timing_dev/flat_MODE_CORNER.shorted.txt``. Such a net appears where a scan chain has been stitched
to a port that the RTL tied low. The old tie net keeps the port's name without the port, and ``write_verilog`` then
joins the tie cell and the chain's last driver with an ``assign``. In the timer's view the chain's output then has a
tie cell as a second driver, and at the top the tie net's other loads (``psum_in`` of tile 0, ``s_axi_bresp[0]``,
``s_axi_rresp[0]``) appear to be driven by a scan flip-flop. In a session that only serves the clock report, these
two faults are notes.

Stage balance
-------------

Every pipeline stage of the tile must have its worst path within 130 ps of the slowest stage's worst path after
routing at SS. The check reads the routed tile (sign-off's ``final.odb`` and its extracted ``SS.spef``) in
``openroad`` with ``constraints/wge_tile.func.sdc``, groups the flip-flops by their RTL register names, and takes
the worst path to the D pins of each group.

The flip-flop's name is the RTL register with the bit index and ``_reg`` appended, and the slash of a kept module
is read as a dot, so ``column[2].u_col/s3_row[4][7]_reg`` becomes ``column[2].u_col.s3_row``. Every flip-flop must
fall into exactly one group.

.. list-table:: Groups
   :header-rows: 1

   * - Group
     - Register names
     - Flip-flops per tile
   * - s1 to s6
     - ``column[k].u_col.sN_*`` and ``sN_valid``
     - 461, 509, 605, 285, 185, 129
   * - c1 to c3
     - ``column[k].u_chain.cN_*`` and ``cN_valid``
     - 273, 169, 129
   * - port registers, excluded
     - ``s0_*``, ``in_*``, ``column[k].in_*``
     - 339
   * - storage, excluded
     - ``shadow_pair[p].entries``, ``column[k].active``
     - 512

The measure is the arrival at the D pin counted from the launch clock's arrival at the launching flip-flop's clock
pin. It holds the clock-to-output and the data path and leaves out clock skew. For stage c1 the worst path starts
at ``psum_in``, and the measure counts from the clock arrival at the reference pin of its input delay (the register
that ``at_mean_arrival`` chose, read from the sign-off package's ``::clock_arrival::chosen``), so it holds the 190 ps
pin arrival. With ideal clocks it is the data path of the placed table in *Datapath* (*Stage timing*).
Slack is not used, because it would add the skew of each capturing flip-flop and its setup time. The report also
gives the absolute arrival and the slack of each stage's worst path.

Clock insertion
---------------

The clock report is written from the ``func`` session of the flat timing at each corner, so it sees the tree of
both levels joined. For every register clock pin and every SRAM clock pin (``clk``, and ``rclk`` and ``wclk`` of
the register files) it takes the latest rising arrival from the clock's edge. The arrival of ``s_axi_aclk`` holds
the +30 ps source latency of the SDC. The report gives count, mean, minimum, maximum and spread (maximum minus
minimum) for the top's registers, for each tile instance, for the SRAM clock pins and for each clock over both
levels. The spread is that of the insertion delay over a group, not the skew of one launching and capturing pair.

The report informs and has no limit. It fails when it can't run: a sink that no clock reaches, an SRAM count other
than 26, or a clock that reaches no sink.

Results on the final levels
---------------------------

``make flat-timing FLAT_THREADS=3`` at commit d169ceb read the netlists and SPEF files that the two sign-off runs
wrote (``build/signoff/wge_tile``, ``build/signoff/wge_top``, run D of the top), with propagated clocks. Every
loaded driver was annotated. Each session took 18 to 23 minutes and about 9 GB.

.. list-table:: Flat timing on the routed levels, slack in ps
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS (TNS)
     - Tile to tile, setup / hold
     - Top to tile, setup / hold
     - Tile to top, setup / hold
   * - ``func``, SS
     - -16.8
     - +7.0 (0)
     - +74.5 / +60.2
     - -5.4 / +61.5
     - -16.8 / +102.5
   * - ``func``, FF
     - +114.7
     - -34.8 (-118.4)
     - +422.5 / +19.0
     - +233.6 / +15.8
     - +298.4 / +39.4
   * - ``shift``, SS
     - +1,714.1
     - +7.0 (0)
     - +3,185.6 / +60.2
     - +1,997.0 / +61.5
     - +2,039.9 / +102.5
   * - ``shift``, FF
     - +1,994.9
     - -34.8 (-118.4)
     - +3,533.6 / +19.0
     - +2,144.7 / +15.8
     - +2,209.5 / +39.4

The chain between neighbouring tiles meets at both corners. The setup misses at SS cross the tile edge: from
``c3_valid`` of tile 15 into ``u_rmw.next_block`` (-16.8 ps), and from ``pair[0].u_ctl.read_select`` into
``s0_word`` of tile 0 (-5.4 ps); the top's own worst path (-15.5 ps) is the one that sign-off reports. The hold
misses at FF lie inside the top and equal sign-off's. The clock report beside them (``runs/timing/clock_SS.txt``)
gives the reason for most of them: at SS the top's ``clk`` registers arrive from 523.8 to 676.4 ps, the tiles'
registers at a mean of 601.6 to 636.2 ps, and the ``s_axi_aclk`` registers at 544.3 ps against a ``clk`` mean of
618.1 ps.

Results on run U
~~~~~~~~~~~~~~~~

``make signoff`` runs the same sessions on the results of the run that signs the design off (run U, *Closure of
wge_top*, section "Run U"), four at a time with two threads each. Each session took 17 to 21 minutes. Every
crossing meets in both modes at both corners (``runs/timing/flat_*.txt``).

.. list-table:: Flat timing on the routed levels of run U, slack in ps
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS (TNS)
     - Tile to tile, setup / hold
     - Top to tile, setup / hold
     - Tile to top, setup / hold
   * - ``func``, SS
     - +4.2
     - +12.0 (0)
     - +65.4 / +58.3
     - +39.1 / +78.8
     - +46.8 / +13.6
   * - ``func``, FF
     - +120.4
     - +1.1 (0)
     - +419.0 / +17.2
     - +216.3 / +28.2
     - +298.9 / +1.1
   * - ``shift``, SS
     - +1,686.5
     - +12.0 (0)
     - +3,176.5 / +58.3
     - +1,970.1 / +78.8
     - +2,082.5 / +13.6
   * - ``shift``, FF
     - +1,976.8
     - +1.1 (0)
     - +3,530.1 / +17.2
     - +2,127.4 / +28.2
     - +2,210.0 / +1.1

The worst setup path at SS is the top's own, ``rst_n`` into a reset request register, as in the top's sign-off. The
thinnest hold is from ``c3_sum`` of tile 15 into ``u_rmw.a_sum`` at FF (+1.1 ps), a path that the top's sign-off
times through the tile's FF view. The clock report of the same run (``runs/timing/clock_SS.txt``) puts the
sixteen tiles' register means between 613.3 and 640.7 ps at SS and the ``s_axi_aclk`` registers at 661.6 ps against
a ``clk`` mean of 629.0 ps over both levels.

Results on the development inputs
---------------------------------

Before routing, the checks run on the placed levels. ``make flat-dev-views`` writes each level's netlist from its
placed database (``build/wge_tile/3_2_dplace.odb``, ``build/wge_top/4_dplace.odb``) and a SPEF from
``estimate_parasitics -placement`` at the kit's layer RC. The same SPEF serves SS and FF. No clock tree exists, so
the clocks are ideal.

.. list-table:: Flat timing on the placed levels (``make flat-timing FLAT_TILE_OUT=build/timing_dev/tile FLAT_TOP_OUT=build/timing_dev/top FLAT_CLOCKS=ideal``), slack in ps
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS (TNS)
     - Tile to tile, setup / hold
     - Top to tile, setup / hold
     - Tile to top, setup / hold
   * - ``func``, SS
     - +31.2
     - -56.6 (-1,498.9)
     - +217.3 / +99.4
     - +208.1 / +80.9
     - +131.4 / +69.3
   * - ``func``, FF
     - +170.4
     - -64.0 (-9,919.8)
     - +510.2 / +47.8
     - +265.5 / +37.8
     - +246.3 / +32.0
   * - ``shift``, SS
     - +1,942.3
     - -56.6 (-1,498.9)
     - +3,329.5 / +99.4
     - +2,123.9 / +80.9
     - +2,042.5 / +70.6
   * - ``shift``, FF
     - +2,081.5
     - -64.0 (-10,012.3)
     - +3,621.3 / +47.8
     - +2,176.6 / +39.1
     - +2,157.4 / +32.0

The classes hold 4,140 (tile to tile), 5,348 (top to tile) and 165 (tile to top) endpoints. Every crossing path
meets setup and hold. The worst tile-to-tile setup path is the chain hop from ``c3_sum[26]`` of one tile to
``c1_large[3]`` of the next, 607.9 ps at SS. The hold misses lie inside the top. At SS they are the
``s_axi_aclk`` registers of ``u_axil``, which carry the 60 ps of port skew as pessimism while the clocks are ideal
(see *Constraints of wge_top*). At FF they are also the write data of the SRAMs, whose hold time is 50 ps, and
no hold repair has run yet.

Every session fails, for two reasons besides hold. The netlists have 17 port nets with two drivers (the tie cell
``_2585_`` and ``scan_out_buffer_0`` on ``scan_out[0]`` of each tile, and at the top the tie cell ``_36051_`` with
``m_res_data[47]_reg`` on ``scan_out[4]``, which also carries ``s_axi_bresp[0]``, ``s_axi_rresp[0]`` and
``psum_in`` of tile 0). That same top net is the one loaded driver without parasitics, because the placed
database and the netlist disagree on its loads. The cause is described under *Flat timing*. The fault lies in the
stitching scripts, which must rename or delete the tie net once its port has moved, and the check does not work
around it.

The SPEF files of the two levels join across the tile pins. ``report_net`` on the boundary net from
``pair[0].tile[0].u_tile/place11928`` to tile 1, in the ``func`` session at SS, gives 1.828 fF of wire, the sum of
the tile's ``psum_out[58]`` (0.157), the top's ``psum[1978]`` (1.155) and the next tile's ``psum_in[58]`` (0.515).

The routed tile of the tile flow (``build/wge_tile/6_final.odb`` with the flow's own extraction
``6_final.spef``, clock tree built) is already available, so the stage balance was also run on it with propagated
clocks. The placed tile gives the same order of stages.

.. list-table:: Stage balance, data path from the clock pin in ps (slack in parentheses)
   :header-rows: 1

   * - Stage
     - Routed (``make stage-balance BALANCE_DB=build/wge_tile/6_final.odb BALANCE_SPEF=build/wge_tile/6_final.spef``)
     - Placed (``make stage-balance BALANCE_DB=build/wge_tile/3_2_dplace.odb BALANCE_SPEF=placement BALANCE_CLOCKS=ideal BALANCE_REPORT=runs/timing/stage_balance_placed.txt``)
   * - s1
     - 765.0 (+52.9)
     - 753.5 (+79.7)
   * - s2
     - 550.4 (+258.7)
     - 545.4 (+275.6)
   * - s3
     - 718.1 (+104.7)
     - 707.5 (+131.7)
   * - s4
     - 630.3 (+173.0)
     - 622.4 (+211.2)
   * - s5
     - 775.8 (+25.6)
     - 766.5 (+71.3)
   * - s6
     - 593.9 (+202.4)
     - 583.8 (+242.8)
   * - c1 (from ``psum_in``)
     - 734.3 (+56.7)
     - 715.5 (+123.2)
   * - c2
     - 730.9 (+89.8)
     - 716.6 (+108.4)
   * - c3
     - 751.9 (+82.7)
     - 729.4 (+109.0)
   * - spread
     - 225.4
     - 221.1

All 3,564 flip-flops fall into one group each (2,713 in the stages, 339 port registers, 512 storage). The spread
is 225.4 ps on the routed tile, from s2 to s5, against the limit of 130 ps, so the check fails. Stages s2, s4 and s6
are short, and s1 and s5 are long. On the routed tile the c1 path from ``psum_in[123]`` passes two hold buffers
(``hold17078``, ``hold15940``) right after the pin.

The clock report of the same inputs passes. With no tree, the arrivals of ``clk`` at its 62,983 sinks (12.7 to
54.4 ns at SS) show only that the report runs. ``s_axi_aclk`` reaches its 88 registers between 237.2 and 296.7 ps
at SS and between 105.0 and 169.0 ps at FF.

.. list-table:: Run times, two threads (``build/timing_dev/logs/times.txt``)
   :header-rows: 1

   * - Target
     - Time
   * - ``flat-timing`` (four sessions of 343 to 366 s)
     - 1,420 s
   * - ``clock-report`` (two sessions)
     - 394 s
   * - ``stage-balance``
     - 20 s placed, 53 s routed
   * - ``flat-dev-views``
     - 26 s

Failure on bad inputs
---------------------

Each check was run once on an input made faulty on purpose.

.. list-table:: Bad inputs
   :header-rows: 1

   * - Check
     - Bad input and command
     - Failing output
   * - flat timing
     - the tile's placement SPEF without ``*D_NET _0004_`` (the output of ``in_reset_reg``, which feeds the reset
       buffers and a scan neighbour), in ``build/timing_dev/bad_tile``, with ``make flat-timing FLAT_MODES=func
       FLAT_CORNERS=SS FLAT_TILE_OUT=build/timing_dev/bad_tile FLAT_TOP_OUT=build/timing_dev/top FLAT_CLOCKS=ideal
       FLAT_REPORTS=build/timing_dev/bad``
     - ``FAIL: 17 loaded drivers without parasitics``, against 1 on the unmodified file, because the net lacks its
       parasitics in each of the 16 instances
   * - stage balance
     - the placed tile with ``column[2].u_col/s3_row[0][5]_reg`` renamed to ``s3x_row``, in
       ``build/timing_dev/bad_tile.odb``, with ``make stage-balance BALANCE_DB=build/timing_dev/bad_tile.odb
       BALANCE_SPEF=placement BALANCE_CLOCKS=ideal BALANCE_REPORT=build/timing_dev/bad/stage_balance.txt``
     - ``FAIL: 1 flip-flops in no group, the first: column[2].u_col.s3x_row[0][5]_reg``
   * - clock report
     - the top netlist without the SRAM instance ``pair[0].set[0].u_bank.u_ram``, in ``build/timing_dev/bad_top``,
       with ``make clock-report FLAT_CORNERS=SS FLAT_TILE_OUT=build/timing_dev/tile
       FLAT_TOP_OUT=build/timing_dev/bad_top FLAT_WIRES=none FLAT_CLOCKS=ideal FLAT_REPORTS=build/timing_dev/bad``
     - ``FAIL: 25 SRAM macros, not 26``, and make exits with an error

Limitations
-----------

- The development inputs have no clock tree, no routing and no hold repair, so their figures show that the checks
  run and where the crossings stand at placement. The sign-off runs' outputs replace them once both levels are
  routed.
- The tile-pin classes keep the worst path to each endpoint. A second crossing path to the same endpoint is not
  listed, and a path that leaves one tile and enters another counts as tile to tile only.
- In ``shift`` the D pins keep their setup and hold checks with ``scan_en`` at 1, as sign-off times them, so the
  worst shift paths are functional paths at the shift period.
- The netlist rewrite (bus ports, escaped slashes) follows the form that OpenROAD's ``write_verilog`` and
  ``write_spef`` give today. A netlist or SPEF in another form fails to link or to annotate, and is not timed
  silently.
- The stage balance takes the worst-slack path to each D pin and measures it. With propagated clocks another path
  to the same pin can have a longer data path and less skew, and is not seen.
- The SRAM figures rest on typical views with a 10% derate.
- The clock report counts the latest rising arrival only. The early arrival, and the skew between a given launch
  and capture pair, are in the flat timing's paths.
