Floorplan of wge_top
====================

The top level is a long strip. The sixteen tiles stand in one row along the north edge, all in orientation R0,
with plain channels between them, so that the partial sum of tile t leaves its east edge at the height where it
enters tile t + 1. Below each pair of tiles sit that pair's two activation banks, and between the banks and the
tiles runs a logic band for the activation write bus, the gradient bus, the advance tree and the clock trunk. The
west end holds the stream ingress, the two gradient banks, the sequencer and the register file. The east end holds
the eight partial banks, the read-modify-write adders and the egress. Streams enter on the west edge and leave on
the east edge, the AXI4-Lite port, the clocks, the resets and the scan ports are on the south edge, and the north
edge carries no signal.

The outline, the macro positions and the port pins are set by ``scripts/top_floorplan.py`` from the sizes of the
tile abstract and of the SRAM views, so the strip follows the tile when the tile is resized. Instances are found by
master and instance path, and the order of the tiles by name is checked against the partial-sum chain of the
netlist.

Outline
-------

Every size below is derived from the view sizes and a few fixed margins. The tile figures are those of the tile
abstract at the time of the run listed in *Results*.

.. list-table:: Outline, from west to east and from south to north
   :header-rows: 1

   * - Item
     - Size (um)
     - Rule
   * - die to core margin
     - 2.16
     - room for the port pins, all sides
   * - west logic
     - 20
     - ingress, register file, AXI4-Lite slave
   * - gradient banks
     - 2 x 16.72 + 12
     - two ``fakeram_256x64``, pins facing each other across a 12 um channel
   * - tile pitch
     - tile width + 6.6
     - rounded to the 0.432 um placement grid; the channel is the pitch less the tile width, at most 12
   * - tile row
     - 16 pitches less one channel
     -
   * - east end
     - 6.6 + 8.36 + 30 + 8.36 + 8
     - two columns of ``fakeregfile_128x64`` facing a 30 um channel, 8 um for the egress pins
   * - activation banks
     - 46.8
     - ``fakeram7_64x256``, flush with the south core edge
   * - logic band
     - at least 20
     - raised so that the tile row lies on the 8.64 um grid
   * - tile row height
     - tile height
     - flush with the north core edge

Placement grids
---------------

Macros and tiles are placed so that their pins fall on the top's routing tracks and their edges on the rows. In x
that is a multiple of 0.432 um (sites of 0.054 um, M3 tracks of 0.036 um, M5 tracks of 0.048 um). In y an SRAM
takes a multiple of 2.16 um (rows of 0.27 um, M4 tracks of 0.048 um) and a tile a multiple of 8.64 um, which also
puts its M6 supply pins on the M6 tracks of 0.064 um. Every macro and tile carries a halo of 1.08 um, and the rows
are cut around it, one row wider above and below (*Power grid*).

Macros
------

.. list-table:: Macro placement
   :header-rows: 1

   * - Instances
     - Master
     - Place
     - Orientation
   * - ``pair[p].tile[k].u_tile``
     - ``wge_tile``
     - tile 2 p + k of the row
     - R0
   * - ``pair[p].set[0].u_bank.u_ram``
     - ``fakeram7_64x256``
     - under tile 2 p, flush with its west edge
     - MY, pins east
   * - ``pair[p].set[1].u_bank.u_ram``
     - ``fakeram7_64x256``
     - under tile 2 p + 1, flush with its east edge
     - R0, pins west
   * - ``grad_bank[0].u_bank.u_ram``
     - ``fakeram_256x64``
     - west end, west of the gradient channel
     - MY, pins east
   * - ``grad_bank[1].u_bank.u_ram``
     - ``fakeram_256x64``
     - west end, east of the gradient channel
     - R0, pins west
   * - ``psum_bank[2g].u_bank.u_ram``
     - ``fakeregfile_128x64``
     - east end, west column, row g
     - MY, pins east
   * - ``psum_bank[2g+1].u_bank.u_ram``
     - ``fakeregfile_128x64``
     - east end, east column, row g
     - R0, pins west

The SRAM pins all lie on one edge, on M4, and need 50 ps of hold at every corner. Each pair of banks faces one
channel, the pair's width less two banks (27 um with the tile of *Results*), which holds the read multiplexer, the
write registers and the hold buffers of both pin edges. The partial banks of group g face each other across the east channel, where the read-modify-write adders
and the egress are placed.

Ports
-----

The west and east pins are on M4 at a pitch of 0.288 um, the south pins on M5 at a pitch of 0.192 um. Bit 0 of a bus
is its southmost or westmost pin. ``clk``, ``scan_en`` and ``rst_n`` enter at the middle of the strip, so that the
clock trunk, the scan enable buffers and the first rank of the reset tree reach both ends over the same distance,
about 460 um.

.. list-table:: Port pins
   :header-rows: 1

   * - Edge
     - Order, from south or from west
     - Place
   * - west
     - ``s_grad_valid``, ``s_grad_ready``, ``s_grad_data[0:63]``, ``s_act_valid``, ``s_act_ready``,
       ``s_act_data[0:255]``
     - from 4 um above the gradient banks
   * - east
     - ``m_res_valid``, ``m_res_ready``, ``m_res_last``, ``m_res_data[0:127]``
     - centred on the partial banks
   * - south
     - ``s_axi_aclk``, ``s_axi_aresetn``, then the AW, W, B, AR and R channels in that order, ``scan_in[8]``,
       ``scan_out[8]``
     - west end
   * - south
     - ``scan_in[0:7]``
     - west end, east of the AXI4-Lite pins
   * - south
     - ``clk``, ``scan_en``, ``rst_n``
     - middle of the tile row, between pairs 3 and 4
   * - south
     - ``scan_out[0:7]``
     - east end

Power grid
----------

The grid is built by ``flow/top_pdn.tcl``. VDD and VSS alternate in every strap layer.

.. list-table:: Supply straps
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - 0.12
     - 5.4
     - logic areas and over the SRAMs, joined to the SRAMs' M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - logic areas
   * - M7
     - 0.544
     - 8.64
     - everywhere, over the tiles too, joined to the tiles' M6 supply pins
   * - M8
     - 1.6
     - 10.8
     - everywhere, power only
   * - M9
     - 1.6
     - 25
     - everywhere, power only; the block's supply pins

The vias between M6 and M7 and between M8 and M9 are placed at a cut pitch of 0.078 um and 0.114 um, because the
generator's default arrays break the kit's via spacing there. Signals route on M1 to M7.

The core straps stop at the halo of each macro and tile, and a rail that lies on the halo's edge gets no via from
them. The rows therefore stop one row short of the halo above and below every macro, so that the last rail lies
inside the straps' reach. In run D the rows reached the halo under the tiles, and that VSS rail fed some 900 um of
logic from its ends, which gave 3.19% of static drop on VSS while VDD passed.

Scan
----

Chains 0 to 3 run through the tiles in the RTL. The flow replaces every flip-flop of the top by ``SDFHx1`` after
linking (``flow/top_link.tcl``) and stitches the top's own chains after global placement (``flow/top_place.tcl``).
The ``clk`` flip-flops are ordered west to east in strips of 10 um, up one strip and down the next. Within a strip,
the flip-flops on one clock net (one clock gate's branch, or the free clock) follow each other as a run, and each run
goes whole to whichever of chains 4 to 7 is shortest so far. Each chain therefore runs the length of the strip from
its input at the west end to its output at the east end, and changes clock branch only between runs. In the shift
mode every clock gate is open, and a chain link from one gated branch to another sees the skew between the branches
as hold. With the flip-flops dealt to the chains one at a time, 1,051 of the 1,505 hold cells in the activation
ingress column sat on scan inputs. Chain 8 takes the ``s_axi_aclk`` flip-flops in the same order. A flip-flop's
clock is found by tracing its clock pin back through the clock gates to a port, so no chain mixes clocks.

Placement
---------

Global placement is timing driven at the platform's target density of 0.6. The core outside the macros is only about
5% full, and the placer packs the activation ingress registers against the east edge of the west fence, toward their
loads. A column of 7 x 100 um there once held 86% cell area with its hold cells, and most of the detailed router's
markers. A target of 0.4 spread the registers, but setup at global route came out 116 ps worse, on an egress path at
the east end, and the markers stayed. Most of that column's cells were hold cells on scan inputs, which the stitching
by clock branch (see Scan) avoids. During global placement only, the units of the two ends
are fenced to their end: the AXI4-Lite slave, the register file, the sequencer and both ingress units to the 20 um
west logic strip, and the read-modify-write adders and the egress to the channel between the partial-bank columns.
Top-level registers whose names mark them for one end (``reset_east_n``, ``reset_request_west_n``) join that end's
fence. The ranks that cross the strip (job start, job end, bank release) carry no end in their names, so that each
rank is placed along its path and not all of them at one end. The fences are removed before ``repair_design`` and
detailed placement, so that repair buffers and legalization are not confined. Without the fences, the placer drew the
partial-bank counters of ``u_rmw`` to the west end, beside the register file they compare against, and a result path
crossed the strip twice.

The place stage fails on a constraint name that matches nothing, on a ``check_setup`` finding, on a macro off the
grid, outside the core or overlapping another, and on a supply pin that is not on a supply net. The detailed
placement stage repeats these checks and adds ``check_placement`` and ``check_power_grid`` on both supply nets.

Clock tree
----------

The ``clk`` tree is built by ``flow/top_cts.tcl`` in three parts: a trunk placed by the script, one group root for
each kind of sink at each leaf of the trunk, and leaf trees below the group roots made by the tree builder
(``clock_tree_synthesis -clk_nets``). A last step delays each group at its root so that every group reaches its
target arrival at both corners.

The trunk is a binary tree of ``BUFx16f_ASAP7_75t_L`` on the centre line of the logic band, halfway between the
top edge of the activation banks and the bottom edge of the tiles. Its root stands at the middle of the tile row,
above the ``clk`` pin, and its sixteen leaves stand below the sixteen tile clock pins, whose positions the script
takes from the database. Each node drives its two children at equal distances, so mirrored branches have equal
wires and loads. An edge longer than 110 um is split by repeaters at equal steps, which gives two segments of
105.4 um from the root to each half of the row and one segment on every shorter edge.

Every group has a root buffer (``BUFx12f_ASAP7_75t_L``) beside its leaf, so that the leaf drives short stubs
alone. The SRAM groups are the exception: their buffer stands amid the pins that it drives.

A clock gate whose registers spread more than 60 um along the strip (``TOP_CTS_GATE_SPAN_UM``) is cloned once for
each trunk leaf that some of its registers are nearest to. The largest set keeps the gate, and each clone takes the
gate's enable and test inputs, stands amid its registers and forms a group of its own. Without the clones one gated
tree ran the length of up to 177 um of registers (a write-rank gate of 266 registers), and its registers arrived
63 ps apart at SS. The gate and its clones share one enable, so the registers load exactly as before.

.. list-table:: Clock groups of ``clk``
   :header-rows: 1

   * - Group
     - Sinks
     - Below the root
   * - tile
     - the clock pin of the tile above the leaf
     - one wire
   * - clock gate
     - the clock input of one ``ICGx1`` clock gate, hung on the leaf nearest to it
     - the gate, and a leaf tree below its output
   * - tap
     - the free flip-flops nearest to the leaf
     - a leaf tree
   * - SRAM
     - the clock pins of the two banks of a pair, of the two gradient banks, or of one row of partial banks
     - one wire from a buffer amid the pins

The SRAM clock pins stay off every net while the tree builder runs, so that the builder does not put them into the
register trees, and are joined to their SRAM buffers afterwards. The builder can leave a few sinks far from their
buffer: every sink more than 45 um from it (``TOP_CTS_SINK_REACH_UM``) is moved to a ``BUFx4_ASAP7_75t_L`` amid
the far sinks of that buffer. Four gradient registers of pair 7 sat 105 um from their buffer in run D, with 79.3 ps of
clock slew at TT against 60 ps. The ``s_axi_aclk`` registers get a leaf tree from
their own port, and their pads go between the port and the builder's root buffer.

Each group is then measured from its clock port at SS and FF, as the mean of its sinks' arrivals, and delayed at
its root by a chain of pads. A long pad is a trunk buffer that drives one 110 um segment of wire, laid back and
forth along the band, so that its delay scales between the corners as the trunk's does. A short pad is a
``BUFx2_ASAP7_75t_L``. Each group takes the mix of long and short pads that brings it closest to its target at both
corners, and the short pads are counted once more on the delays measured with the pads in place. Where twelve short
pads are not enough, that count adds up to four long pads after them. Two rounds of trims follow, each measured
anew: a group whose mean is early at both corners gets short pads ahead of its root, and one that is late loses
the short pads that it has. A tile's arrival is taken at its clock pin. The targets are:

.. list-table:: Balance targets
   :header-rows: 1

   * - Group
     - Target
   * - clock gates and taps
     - the latest group of registers, the common arrival of the top's registers
   * - ``s_axi_aclk``
     - the same arrival, at both corners
   * - tile
     - the common arrival less the tile's own insertion delay, the mean from its ``clk`` pin to its registers with
       no driving cell on the pin, read at each corner from ``wge_tile.pin_clock.json`` beside the tile views
   * - SRAM
     - the common arrival less 40 ps at FF, and whatever that gives at SS

The tile registers and the top's registers therefore share one mean arrival. The SRAM taps are sized at FF, where
hold binds, because a tap's lead at SS is about twice its lead at FF and costs setup at the SRAM inputs.
Hold buffers cover the rest of the 50 ps that the SRAMs need on every input.

The tree builder runs with the platform's LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``) and sink clustering.
Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), because the platform's clock estimate of 51
ohm/um is nearly three times the resistance of M5. The stage writes each group's arrivals before and after the
balance to ``reports/5_1_cts.groups_before.txt`` and ``reports/5_1_cts.groups.txt``, and each tree's insertion and
skew at both corners to ``reports/5_1_cts.clock.txt``.

.. list-table:: Clock insertion and skew, ``make top-cts`` on the placed tile's views and an estimated tile insertion
   of 110 ps at SS and 65 ps at FF (placement wire estimates)
   :header-rows: 1

   * - Tree
     - SS mean (ps)
     - SS skew (ps)
     - FF mean (ps)
     - FF skew (ps)
   * - ``clk``, the top's registers
     - 581.5
     - 56.4
     - 363.7
     - 38.1
   * - ``clk``, tile registers (pin and tile insertion)
     - 582.7
     - 17.9
     - 373.8
     - 9.7
   * - ``clk``, SRAM pins
     - 521.9
     - 55.9
     - 334.8
     - 15.5
   * - ``s_axi_aclk``, registers
     - 559.5
     - 12.9
     - 371.8
     - 13.7

These figures rest on placement estimates. On global-route parasitics the tree is slower and no longer even: the
clock pin of tile 8 arrived 97 ps after that of tile 7 at SS in an early run, and the ``s_axi_aclk`` registers
about 100 ps before the top's ``clk`` registers (*Clock tree and routing of wge_top* in the run records). The
global-route stage therefore trims the groups again on the routed clock, in two rounds toward the tiles' register
mean at each corner, and routes the changed clock nets in the router's incremental mode before any repair. The
groups are found again by the names of their root buffers (``clock_tile_*``, ``clock_gate_*``, ``clock_tap_*``,
``clock_memory_*``) and the ``s_axi_aclk`` port, and their sinks by tracing the tree below each root.

Repair after the tree
---------------------

``flow/top_cts_repair.tcl`` reads the constraints again with ``::clock_tree_built`` set, so the port budgets count
from the register nearest the mean arrival of the built tree, and propagates the clocks. It then runs
``repair_design``, setup repair with LVT cells only and then with SLVT cells allowed, and hold repair at both corners
at once, first with ``scan_en`` held low and then with it held high. The kit's scan flip-flop checks its scan input
whatever ``scan_en`` is, so the first pass already repairs the chain paths; the second times them as the shift mode
clocks them. OpenSTA passes no clock edge through a gate whose test enable is held at 1, because the condition on the
clock gate's falling arc also disables its rising arc. The flow therefore reads a copy of the kit's sequential Liberty
without that condition (made by ``flow/wge_top.mk`` in the build folder's ``lib``, the same edit as the tile's copy),
so the shift pass also times the registers behind the clock gates. ``scan_en`` itself is never released for the hold
repair, because it is static in both modes, and a repair with it free delayed its whole buffer tree and then gave up
setup as lost. Hold repair may use the kit's LVT delay cells (``HB1xp67`` to ``HB4xp67``), which no other step uses,
adds up to 40% of the cells and keeps a margin of 5 ps. On the routed tile's views, hold repair with ``BUFx2`` alone
added 7,854 cells, and with the delay cells the stage ended with 3,902 cells fewer (*Clock tree and routing of
wge_top* in the run records). The stage fails above 32% SLVT cells.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7 (``flow/top_grt.tcl``, ``flow/top_route.tcl``), and M8 and
M9 carry power only. The constraints are read before global routing, so that the router knows the clock nets.
Global routing takes the platform's layer adjustment of 0.25 and must end with no overflow. ``repair_design`` then runs on
the global-route parasitics and buffers every wire over 200 um (``TOP_MAX_WIRE_UM``), setup is repaired as after the
tree, and hold is repaired in capture and then in shift (``TOP_GRT_HOLD``). After each repair only the nets that it
or the legalizer changed are routed again, in the router's incremental mode. A second route from the start would give
the clock nets other paths and move the registers' arrivals after they were repaired. The incremental mode is opened
after each repair, because opened before ``repair_timing`` it stopped with an edge usage of 65533 (GRT-0228).
Detailed routing runs on 12 threads of its own
(``TOP_ROUTE_THREADS``), writes its database as soon as the router returns, and must end with no violation. Filler cells
(``FILLER`` and ``FILLERxp5`` of both threshold voltages) go into every free site after routing, and the kit's
decap cells are left out, because their metal can break spacing to wires already routed. The fill stage checks that
the cells cover every site of every row.

Repair on the routed database
-----------------------------

Global route's parasitics and the extraction differ by clock group, because each group reaches its registers
through its own mix of cells and wire. In run E the register groups lay within -20.9 to +18.5 ps of the tiles'
register mean at SS on global route and within -42.5 to +11.3 ps on the extraction, and the SRAM taps came up to
29.5 ps later at FF than their lead allows, which was the hold miss on the SRAM data inputs. The last balance and
repair are therefore made on the routed database (``flow/top_extract.tcl`` and ``flow/top_eco.tcl``, stage
``6_2_eco``, on the path by default; ``TOP_ECO = 0`` leaves it out).

Extraction runs in a session of its own and writes only the SPEF, because it rewrites the wires that it measures and
drops the router's patches. The repair session estimates every net from placement, reads the extraction over it,
reads the constraints and then the extraction again, so that a net that the repair changes is estimated from its new
pins while every other net keeps its extracted parasitics. It then makes these changes in order:

* one round of clock trims toward the tiles' register mean, with the pad steps measured on run E's extraction
  (``TOP_ECO_PAD_SS_PS`` and ``TOP_ECO_PAD_FF_PS``), the SRAM taps sized at FF alone and 40 ps ahead;
* a buffer amid the register clock pins of each clock net whose slew passes 55 ps at SS (``TOP_ECO_CLOCK_SLEW_PS``),
  against the limit of 60 ps at TT, where the slew is the wire's and the corners lie close;
* the reset input's lines: every buffer after the port buffer of ``rst_n`` is taken out, and each request register
  farther than 80 um (``TOP_ECO_RESET_STEP_UM``) gets ``BUFx12f`` repeaters at equal spacing on the straight line
  from the port buffer;
* the reset request registers' clock offset: ``rst_n``'s budget counts from the late clock arrival at the register
  nearest the mean, and the copies at the ends capture on their own early arrival, so the 5% derate on some 600 ps
  of shared insertion takes about 60 ps from lines of up to 480 um. Each request register whose input has less than
  40 ps of setup margin on estimated wires (``TOP_ECO_RESET_MARGIN_PS``; in run H the west line lost 28 ps more
  once routed) gets ``BUFx2`` pads in front of its clock pin, one at a time and at most six
  (``TOP_ECO_RESET_PADS``), while the paths that it launches keep the margin and one pad's delay. The sign-off
  configuration lists the three registers as clocked apart on purpose (``timing.offset``), so that the port-skew
  bar does not hold them to the mean;
* ``repair_design``, and then every driver whose slew passes 300 ps at SS on the extraction (``TOP_ECO_SLEW_PS``,
  limit 320 ps) swapped for the next larger cell of its function and threshold voltage, up to three sizes, because
  ``repair_design`` sizes against its own wire estimate and left 69 pins over the limit in run F;
* setup repair and hold repair in capture and in shift, as at global route.

New and resized cells are legalized with every other cell locked, and the wires of every net whose pins changed or
moved are taken up. Global route's incremental mode is opened only then, and each such net is disconnected and
connected again at one pin, which marks it for a full route. Opened earlier, the mode stopped on the first trim pad
with a pin that had no route (GRT-0703). On a database with detailed routes the mode routes the changed nets that
existed before but gives no guides to the new ones (126 nets in run F, which the detailed router left open). A
guides session therefore takes up every wire of the repaired database in memory, routes it globally from the start,
and writes the guides of the nets that have neither wires nor guides; the route session adds them to the repaired
database and fails if any such net is still without guides. Before it routes, the route session takes up the wires
of every kept signal net at each SRAM that has a pin within 0.25 um of a changed net's guide
(``TOP_ECO_MACRO_REACH_UM``), the net of the SRAM's clock pin aside: the SRAMs' pins lie 48 nm apart on M4, and a kept
net there whose wires the router takes up in a later pass can be left without an access point, on which the router
stops (``DRT-1231``). Up to run T only the kept nets within 0.25 um were taken up, and the router stopped on the
next kept pins of the same SRAM edge (*Closure of wge_top*, section "Run T"). The detailed router then keeps the nets
that still have wires and routes the rest. A route that stops ends the stage: in run T a route started again in the
same session after two stops held 436 violations through 64 passes. The first pass fails on any router violation
and on any net of two pins or more left without wires. The second pass, on the same misses, leaves the first pass's
routed database as its result unchanged and prints ``eco pass 2 result: route not clean``; its repair then stands
unused and sign-off reads the first pass's figures. The repair runs twice (``6_2_eco`` and ``6_2_eco2``): the second pass
repairs the first pass's route on its own extraction, with 10 ps margins for setup and hold
(``TOP_ECO2_SETUP_MARGIN_PS``, ``TOP_ECO2_HOLD_MARGIN_PS``) and without new trims, clock-pin buffers or reset lines,
because the first pass's route takes up thousands of kept nets that its repair timed on their old wires.
Fill, the final stage and timing then start from the repaired
route.

Before fill, a session of its own (``flow/top_slew.tcl``) extracts the repaired route and lists every driver whose
net passes 310 ps of slew at SS (``TOP_FILL_SLEW_PS``, limit 320 ps). The repair sizes drivers on the extraction,
but it times the nets that it changes on estimates, and in run H one of them routed to 322.2 ps. The fill stage
swaps each listed driver for its SLVT flavour, which has the same outline and pins, so every wire stays, and the
fill then puts SLVT fillers beside it. A driver whose paths keep less than 10 ps of hold at FF
(``TOP_FILL_SLEW_HOLD_PS``) is left alone and reported.

The final stage (``flow/top_final.tcl``) writes the database, DEF, netlist and abstract LEF before extraction, which
drops the router's patches, and extracts parasitics with the platform's rules. The kit has one set of rules, so the
SS and FF SPEF files are the same extraction. ``flow/top_timing.tcl`` times ``func`` and ``shift`` in a session each,
with both corners loaded. ``flow/top_gds.py`` streams the DEF with the platform's layer map in KLayout, keeps every
cell as an instance, fills the standard cells from the kit's LVT and SLVT GDS and the tile from
``build/wge_tile/6_final.gds``. The SRAMs have no layout and stay empty cells. Until the tile flow has written its
GDS, the tile is an empty cell too, and any other empty cell fails the stage.

ECO 1
-----

Release 1.1 adds the non-finite result flag (*Specification*, section Non-finite results) and closes the AXI4-Lite
ready signals at the first ``s_axi_aclk`` edge of a core reset (*Specification*, section Resets) as a functional ECO on
release 1.0's layout. The released RTL, benches and flow stay as they are, so ``make top-final`` still builds release
1.0. The RTL and bench changes are the patches ``eco/eco1_rtl.patch`` and ``eco/eco1_tb.patch``, which make applies to
a copy in ``build/wge_top_eco1/src/``. The copy is synthesised with the released top's script and settings, and that
netlist is the equivalence reference of the ECO's sign-off. The tile is not touched and keeps its release 1.0
sign-off and views.

The ECO starts from the released top's routed database before fill (``6_2_eco2.odb``), because in the final database
every free site holds a filler. Routed databases are not committed, so ``eco/wge_top_1.0.fingerprint`` holds
release 1.0's top as text: every instance with its master, place and orientation, every net with its connections,
and the tool versions, written by ``scripts/fingerprint.py`` from a clean rebuild at the release commit
(``make eco1-fingerprint-write``). The ECO stops before its first step when the rebuilt database differs from it, or
when it is missing (``make eco1-fingerprint``).

``scripts/eco1_edit.py`` makes the change by query, in one session on OpenDB:

* the new registers are the registers of the patched netlist that the layout lacks (the egress flag, one rank
  beside each of the four job-end ranks, and ``u_regs.nonfinite_reg``), and the changed ones are the read-data
  registers of ``STATUS[2]`` and ``CONFIG[16]`` and the AXI4-Lite slave's ready gate ``u_axil.open_reg``;
* the logic in front of each of them is copied from the patched netlist, gate for gate, back to registers, clock
  gates, macros and the ports' own buffers, whose outputs are found in the layout by name;
* the gates that fed only the changed registers are removed, and no other cell;
* ``rst_n``'s lines are laid out for its budget (section Repair on the routed database). A new gate that reads it
  joins the last hop of the line of the request register nearest to the register that the gate serves, and goes into
  a free site beside that request register (for ``u_axil.open_reg`` the west copy's line). The hop is routed again
  with the gate on it, because a branch would leave the released hop with its driver alone, which the router stops
  on;
* each new register is a scan flip-flop (``SDFHx1``) in a free site beside the job-end register that it joins, and
  each gate goes into the free site nearest the mean of the cells that it connects; no released cell moves;
* a site is taken only where no released M1 or V1 shape of another net lies over the cell, and each M2 track taken
  above it counts as 0.5 um of distance, so that the new pins can be reached without moving a released wire;
* each new register joins the clock leaf of the job-end register beside it as an added branch, and takes its scan
  enable from the same net; a leaf may take it only up to the largest fanout of any leaf of the released tree (19);
* each new register is stitched into the scan chain of its clock nearest to it, ahead of the chain register nearest
  to it, and the chain lengths are written for the scan simulation.

The repair session (``flow/eco1.tcl``, step ``repair``) marks every released cell and net, and the clock leaves that
gain a register, as dont_touch, so that repair can act only on the new and changed nets. It repairs slew on placement
estimates of every net. From then on, every released net is timed on the released top's extraction
(``6_eco1_0_base.spef``, written by ``flow/top_extract.tcl`` in the edit step) and each new or changed net on an
estimate: a rectilinear spanning tree over its pins from the driver, at the platform's signal wire RC, written as
SPEF into a copy of the extraction in place of the net's released wires (``scripts/eco1_spef.py``, which fails when
the two files' units differ). The timer holds one set of parasitics for each corner, and a SPEF read replaces the
resizer's estimates, so the two are merged in the file. On placement estimates alone the ``s_axi_aclk`` tree
reaches ``u_axil.open_reg`` 98 ps later than the extraction has it (*ECO 1 on wge_top*). A resized cell keeps its
nets' parasitics, and an inserted cell goes beside its load, where its new net is timed without wire.

A register that samples ``rst_n`` through a new gate at the end of a request register's line (a port sampler in the
edit's plan: ``u_axil.open_reg``, some 35 um past the west request register) misses the budget of a register on the
mean clock, as the request registers do. Before any gate is sized, it takes ``BUFx2`` pads in front of its clock pin
in the same way, one at a time and at most twelve (``ECO1_CLOCK_PADS``), while its input has less than the setup
margin and the paths that it launches keep the margin and one pad's delay (``TOP_ECO_PAD_SS_PS``). The first pad takes
its place on the clock leaf, which is routed again, and the sign-off configuration lists the register as clocked apart
on purpose (``timing.offset``).

The ECO endpoints are the new registers' data and scan inputs, the changed registers' data inputs, the scan inputs
behind the new registers, a port sampler's scan input and the data input of the request register whose line the
sampler's gate joins. Each new gate on the worst path of an ECO endpoint with less than 20 ps of setup at SS
(``ECO1_SETUP_MARGIN_PS``) then takes, of the drive strengths and Vt (LVT or SLVT) of its function that come within 5
ps of the most slack, the LVT one before the SLVT one and then the narrowest. The resizer's setup repair is not used,
because it works from the worst released paths, which it may not touch, and it stopped on a new gate's pin on the
``rst_n`` line.

Hold is mended with delay cells, one a round and up to 24, on the path of each ECO endpoint with less than 25 ps of
hold at FF or SS, in capture and in shift (``ECO1_HOLD_MARGIN_PS``): ``HB4xp67`` while the endpoint misses the
margin by more than 40 ps, ``HB2xp67`` after. A cell goes in front of the endpoint where setup at SS keeps the margin
and 40 ps more there, or else in front of the input of a new gate on the path, nearest the endpoint, through which
setup keeps that, so that a path sharing a gate with a setup-critical one (``core_hold`` and ``s_axi_aresetn``
beside ``rst_n`` into ``u_axil.open_reg``) is delayed on its own input. The margins cover the difference between
estimated and routed wires on the ECO's own nets. The resizer's own hold repair is not used, because it works on
every violating path and stops on a released driver that it may not buffer. Every ECO endpoint still under either
margin is listed in the log, and a port sampler whose input still misses setup fails the step. Each leaf that gains a
register must then show no slew or capacitance violation on its driver or sinks. The session legalizes the new cells
with every released cell locked, and takes up the wires of the changed nets. The clock leaves that gain a register
keep their wires.

The router has no branch mode: a routed net that gains a pin is not routed again in its first iterations, and its
new pin would stay open. The clock leaf and the scan enable net that each new register joins are such nets. For the
route, the new register's pin and the pin of the register beside it (the anchor) are therefore put on a net of their
own, which the router draws from the anchor's pin. The released net's wire still lands on the anchor's pin, which
the router may report as a short that it cannot clear. Before the route,
``scripts/eco1_wire_type.py`` rewrites every released wire as FIXED, which the router neither reroutes nor rips up
to clear a marker, and checks that each wire's encoding is otherwise unchanged. The router then draws only the new,
changed and branch nets, in its own 64 iterations (``ECO1_ROUTE_ITERATIONS``). The ``join`` session accepts only
the anchor shorts, fails on any other marker, appends each branch's wire to its released net and puts both pins back
on that net, so that every wire of the net stays and the branch meets it at the anchor's pin. The released wires are
then written back as ROUTED. Fill, the final stage, the GDS and timing are the released stages, run in ``build/wge_top_eco1/``.

After the route, ``scripts/eco1_wires.py`` compares every wire segment and via of the clock leaves and scan enable
nets that gained a branch with the released route and fails when one is missing, and fails when a net outside the
repair's list and those nets has wires other than the released route's. ``make eco1-compare`` (``flow/eco1_compare.tcl``) times the
released database before fill on its own extraction and the ECO's final database on its extraction, and reports the
top's worst slack, the paths between ``clk`` and ``s_axi_aclk``, and the clock arrival at the port registers of each
port group (latest at SS, earliest at FF) before and after.

The ECO has its own sign-off configuration, ``signoff/wge_top_eco1.toml``, with the same locked limits as
``wge_top``, a ``[frozen]`` table on the released routed database before fill (ports, pins, pin order, outline,
placement and clock tree kept, with the new clock sinks and the removed gates named as exceptions)
and the ECO's own targets as goals.

Results
-------

The figures below come from ``make top-final`` with the flow of commit 0f89a86 (run D in the run records), on the
views of the routed tile. Timing rests on typical-only SRAM views, so it is an estimate.

.. list-table:: Top, run D
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 981.018 x 231.120 um (core 976.698 x 226.800 um)
   * - tile abstract
     - 46.332 x 159.840 um
   * - channel between tiles
     - 6.804 um (pitch 53.136 um)
   * - logic band
     - 20.160 um
   * - top's own cells after synthesis
     - 23,683, of which 5,987 flip-flops, 27 clock gates and 18.3% SLVT
   * - placed cells, area
     - 27,777 cells, 4,329 um2 after global placement and repair (scan flip-flops, repair buffers and the
       ``scan_en`` tree included), setup +26.5 ps at SS on placement wires with ideal clocks
   * - utilization of the core outside macros and tiles
     - 5.2% of 74,475 um2 at the floorplan
   * - routed cells, area
     - 32,154 cells, 4,916 um2, SLVT 9.8%
   * - detailed route
     - 0 violations after five passes
   * - setup WNS, TNS (SS, extracted)
     - -15.5 ps, -44.4 ps
   * - hold WNS, TNS (FF, extracted)
     - -34.8 ps, -111.9 ps
   * - slew violations
     - 104, one at 955.7 ps and the rest within 47 ps of the 320 ps limit

The same figures on run U, the run that signs the design off, after both repair passes on the routed database
(*Closure of wge_top*, section "Run U"):

.. list-table:: Top, run U
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells
     - 28,870
   * - routed cells, area
     - 32,661 cells, 4,934.3 um2, SLVT 9.1%
   * - detailed route
     - 0 violations; both repair passes 0 violations, no net open
   * - setup WNS (SS, sign-off)
     - +3.0 ps
   * - hold WNS (FF, sign-off)
     - +5.6 ps
   * - slew violations
     - 0, worst 303.7 ps against 320 ps
   * - static IR drop
     - 1.63% on VSS, 1.43% on VDD, against 2%

The strip is about 13% longer than the planned 870 um because the tile abstract is 46.3 um wide instead of the
planned 40 um. The utilization is low because the sixteen tiles set the strip's length and the SRAMs its height, while the
top's own logic fills only the ends, the channels and the band.

Synthesis maps the top with ``flow/abc_delay.script`` at 650 ps on the LVT and SLVT libraries, because the default
ABC script builds the read-modify-write adders' carry trees as ripple chains. After placement the worst path is the request rank of
the reset tree, from ``rst_n`` in the middle of the south edge to the copy at each end of the strip. The place stage
repairs with a slew margin of 5% and buffers every wire over 200 um, and no slew violation is left after detailed
placement now that the tile buffers its own ``scan_en``.
