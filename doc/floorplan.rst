Floorplan of wge_tile
=====================

The tile is a tall rectangle. The partial-sum chain crosses it from west to east, and every other bus enters from
the south, where the top's logic band runs under the row of tiles. Four column bands, one for each channel of the
current group, are stacked along the height above a band of shared logic, and each band's partial-sum lane enters and
leaves at the band's own height. The north edge carries no pins.

The floorplan is built by ``make tile-floorplan`` from the synthesized netlist in these steps:
``scripts/scan_swap.py`` (scan flip-flops), ``scripts/tile_floorplan.py`` (outline, rows and bands),
``flow/floorplan.tcl`` (tracks and taps), ``scripts/tile_pins.py`` (pins) and ``flow/pdn.tcl`` (power grid). All
settings are in ``flow/wge_tile.mk``. The figures below come from that run and are written by it to
``build/wge_tile/reports/2_1_floorplan.json`` and ``2_1_pins.txt``.

Outline
-------

The outline follows from the measured cell area A of the scan netlist, that is after every flip-flop has been replaced
by its scan twin. The core is sized for 58% utilization at a height of 3.5 times its width:

   width = sqrt(A / 0.58 / 3.5), height = 3.5 x width

The width is rounded up to whole sites (0.054 um) and the height up to an even number of rows (0.27 um each), so the
utilization comes out just below 58% and the top row has the orientation of the bottom one. A ring of 0.54 um between
the core and the die edge holds the pins and no cells.

.. list-table:: Outline (``make tile-floorplan``)
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis (without buffers)
     - 30,460 (28,978)
   * - Cell area after synthesis
     - 3885.8 um2
   * - Flip-flops, all ``SDFHx1_ASAP7_75t_L`` after the swap
     - 3,564
   * - Cell area A of the scan netlist
     - 4145.6 um2
   * - Core, width x height
     - 45.198 x 158.22 um (586 rows)
   * - Height over width
     - 3.501
   * - Starting utilization
     - 0.580
   * - Die
     - 46.278 x 159.30 um

The planned tile is 25,000 cells, and the specification's ceiling is 50,000. The synthesized tile is 22% above
the plan. ABC maps it for delay (``flow/abc_delay.script``), because Yosys's default script builds every carry tree
as a ripple chain that misses the stage at SS. The delay mapping costs 14% more cells and 15% more area than the
default script (``make tile-synth``).

Column bands
------------

The shared band holds the input ranks (``in_*``), the activation word (``s0_word``), the shadow gradients and the
valid bits. It lies along the south edge, next to the pins of ``act_word`` and the gradient bus, which are its only
outside connections. Column j (``column[j].*``: multipliers, alignment, adder tree, normalisation, rounding, active
gradients and the chain adder of channel j) lies in band j, with column 0 next to the shared band. Each band's height is
in proportion to its cell area, so every band starts at the same utilization.

.. list-table:: Bands, south to north (``make tile-floorplan``)
   :header-rows: 1

   * - Band
     - Cells
     - Flip-flops
     - Area (um2)
     - Extent (um)
     - Utilization
   * - shared
     - 1,797
     - 596
     - 295.2
     - 0.54 to 11.88
     - 0.576
   * - column0
     - 7,038
     - 742
     - 948.6
     - 11.88 to 48.06
     - 0.580
   * - column1
     - 7,260
     - 742
     - 971.1
     - 48.06 to 85.05
     - 0.581
   * - column2
     - 7,243
     - 742
     - 971.3
     - 85.05 to 122.04
     - 0.581
   * - column3
     - 7,122
     - 742
     - 959.4
     - 122.04 to 158.76
     - 0.578

Each cell is seeded at a random point of its band, and global placement starts from there with the density force
acting from its first iteration (``-skip_initial_place``, ``-init_density_penalty 0.001``). The bands are not fences:
with regions the placer places every band on its own and finds no room for the buffers of its timing repair, which
left the tile about 200 ps slower at SS in a trial. A seeded band keeps its order and most of its cells, and spills
a few um over its edges where its neighbours pull.

.. list-table:: Share of each column's cells inside its band after placement (``make tile-check``)
   :header-rows: 1

   * - Band
     - column0
     - column1
     - column2
     - column3
   * - Share
     - 0.86
     - 0.84
     - 0.84
     - 0.90

Pins
----

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - west
     - M4
     - ``psum_in[127:0]``, ``psum_in_valid``, ``scan_in[3:0]``
   * - east
     - M4
     - ``psum_out[127:0]``, ``psum_out_valid``, ``scan_out[3:0]``
   * - south
     - M5
     - ``clk``, ``rst_n``, ``adv``, ``scan_en``, ``act_word[255:0]``, ``act_load``, ``act_first``, ``act_valid``,
       ``grad_data[63:0]``, ``grad_addr[1:0]``, ``grad_we``
   * - north
     -
     - none

Every pin sits on a routing track of its layer and reaches 0.24 um into the die.

West and east, lane j of the partial sum (``psum_in[32 j + 31 : 32 j]``) is spread evenly over the height of band j,
bit 0 lowest, about 1.15 um apart. ``psum_out[i]`` leaves the east edge at exactly the height where ``psum_in[i]``
enters the west edge, so neighbouring tiles, which stand in one row in R0, join with straight wires across the
channel. The valid bits are at the middle of the shared band, where the chain's valid registers are.
``scan_in[c]`` and ``scan_out[c]`` stand at equal heights too, at the middle of the quarter of the flip-flops that
chain c collects (see *Scan chains*).

South, the 330 pins are centred on the edge, two M5 tracks (0.096 um) apart. From west to east they are:

#. ``act_word`` rings 0 to 31,
#. ``grad_data`` of channels 0 and 1,
#. ``adv``, ``act_load``, ``act_first``, ``act_valid``, ``rst_n``, ``clk``, ``scan_en``, ``grad_we``,
   ``grad_addr[0]``, ``grad_addr[1]``,
#. ``grad_data`` of channels 2 and 3,
#. ``act_word`` rings 32 to 63.

A ring b is ``act_word[b]``, ``[b + 64]``, ``[b + 128]`` and ``[b + 192]``, the four bits of ``s0_word`` that rotate
into slice bit b, so they stand side by side. The bits of channel j of ``grad_data`` are ``[8 (4 h + j) + 7 : 8 (4
h + j)]`` for h = 0 and 1. ``clk`` is at the middle of the edge, where the tile's clock tree starts.

Derived budgets
---------------

The port budgets of *Constraints of wge_tile* fix where the registers at the tile's edges must stand.

East edge
   ``psum_out`` keeps 888.9 - 740 = 148.9 ps from the clock edge to its pin, 121.9 ps after the setup uncertainty.
   The ``c3`` register (84 ps), the inverter that turns its QN into the true value (about 20 ps) and the pin's 4 fF
   leave almost no time for wire, so the 129 registers behind ``psum_out`` and ``psum_out_valid`` are fixed right
   inside the east edge, in the row of their own pin (``scripts/tile_pins.py``). They are found by query, from each
   east pin back through at most two inverters or buffers to a flip-flop. After detailed placement the worst
   ``psum_out`` path meets its budget with 10.7 ps to spare (``make tile-dplace``). It is the tile's worst path at
   SS, and the setup repair at placement (``flow/repair.tcl``) buffers the three that would otherwise miss.

West edge
   ``psum_in`` leaves 888.9 - 190 = 698.9 ps from the pin to the ``c1`` registers, a full stage. The ``c1`` logic of
   column j is drawn to its lane's pins by the placer, which is why the lane sits at the band's height.

Input buffers
   After global placement every input except ``clk`` gets a ``BUFx2_ASAP7_75t_L`` beside its pin (``buffer_ports`` in
   ``flow/repair.tcl``), so that each port drives one gate and the neighbour sees a known load. ``scan_en`` is under
   case analysis at that point and gets its buffer tree from ``repair_design`` instead. The buffer costs the
   ``psum_in`` stage about 15 ps of its 698.9 ps.

South edge
   ``act_word`` and the strobes leave 388.9 ps inside the tile for paths that end in the first register. The shared
   band along the south edge keeps these paths to a few um.

Slice broadcast
   The current slice (``s0_word[63:0]``) runs from the shared band to the multipliers of all four columns, up to
   about 150 um for column 3. Stage s1 of column 3 carries this wire.

Power grid
----------

.. list-table:: Power grid (``flow/pdn.tcl``)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails of every row
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, VDD and VSS 0.192 um apart
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps and the tile's supply pins, VDD and VSS 0.384 um apart

Vias join M2 to M5 wherever a rail crosses a strap of its net, and M5 to M6 at every crossing. A cell is therefore
at most 2.7 um of rail from a via stack, and every M5 strap meets an M6 strap of its net every 5.4 um. The core
carries 30 M6 strap pairs and 9 M5 strap pairs.

The M6 straps are the tile's supply pins. They run east to west across the whole core, so the top's vertical M7
straps (5.4 to 10.8 um apart over every tile) cross each of them, and the drop along an M6 pin stays within the
distance between two M7 straps. The tile's share of the static drop is 1%, measured from these pins, and the top's
2% ends at them. The drop has not been measured yet; sign-off's ``ir`` check measures it on the routed tile.

Taps
----

``TAPCELL_ASAP7_75t_L`` stands at both ends of every row and every 25 um within alternate rows (``tapcell -distance
25``). No cell is then more than about 23 um from a tap in its own row (``make tile-check``), against the kit's
limit of 30 um, which ``scripts/check_floorplan.py`` holds for every cell.

Scan chains
-----------

``scripts/scan_swap.py`` replaces every ``DFFHQNx1_ASAP7_75t_L`` by ``SDFHx1_ASAP7_75t_L`` under the same name. Both
have only QN, so the polarity is kept. ``SE`` of every scan flip-flop joins ``scan_en``, which also drives the test
enable of every clock gate. Until the chains are stitched, each scan input takes its own flip-flop's output, so no
input floats and the placer sees no chain.

After global placement ``scripts/scan_stitch.py`` sorts the flip-flops from south to north and gives each chain one
quarter of them, so chain c runs through the c-th quarter, where its pins stand. Within the quarter the chain enters
from ``scan_in[c]`` on the west and runs up and down vertical strips from west to east. It ends on the flip-flop
nearest ``scan_out[c]`` that drives no output port, so that no register behind ``psum_out`` carries the scan wire,
and a ``BUFx2_ASAP7_75t_L`` beside the pin drives ``scan_out[c]`` in place of the tie-low of the RTL. Chains invert
at every flip-flop.

.. list-table:: Chains after global placement (``make tile-place``)
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Wire (um, Manhattan)
   * - 0
     - 891
     - 1402
   * - 1
     - 891
     - 1525
   * - 2
     - 891
     - 1596
   * - 3
     - 891
     - 1573

Clock tree
----------

``clk`` enters at the middle of the south edge and reaches 3,564 scan flip-flops. All but 79 of them sit behind
one of 37 clock gates (``wge_icg``, an ``ICGx1_ASAP7_75t_L`` each), which the placer has put near their
registers in the band of their column.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Count
     - Flip-flops each
   * - ``u_icg_control``
     - 1
     - 269
   * - ``shadow_pair[p].u_icg``
     - 4
     - 64
   * - ``column[j].u_icg_chain``
     - 4
     - 142
   * - ``column[j].u_icg_active``
     - 4
     - 64
   * - ``column[j].u_col/gate[s].u_icg``, s = 1 to 6
     - 24
     - 139, 127, 124, 70, 42, 32
   * - none (the free-running input ranks: gradient bus, strobes, reset and each column's ``adv``)
     -
     - 79

``flow/cts.tcl`` builds the tree with OpenROAD's ``clock_tree_synthesis`` (``make tile-cts``). The builder treats
the gates as the first sinks of ``clk``, builds a tree of its own below each gate, and then inserts delay buffers
until the gated and free branches reach their registers at the same time. The settings are in ``flow/wge_tile.mk``.

.. list-table:: Tree settings
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Clock wire estimate
     - M5 (``set_wire_rc -clock -layer M5``)
     - The platform's clock wire is 51 ohm/um, M5 is 19 ohm/um. The estimate matches the layers the clock is
       routed on, so the builder adds no buffers for resistance that the routed tree does not have.
   * - Clock routing layers
     - M4 to M6
     - In a trial with the clock on M2 to M6, the global router put parts of the gated trees on M2 and M3. The
       skew at FF grew from 24 to 37 ps, hold read -20.6 ps after it had been repaired on the estimate, and 823
       more hold buffers were needed, against 156 with M4 to M6.
   * - Root buffer
     - ``BUFx12f_ASAP7_75t_L``
     - It drives the trunk up the 158 um of the tile, and the builder also uses it for the upper levels below each
       gate. With ``BUFx8_ASAP7_75t_L`` the mean insertion delay at SS rose from 295 to 322 ps and the skew from
       36 to 52 ps.
   * - Buffer list
     - ``BUFx4``, ``BUFx6f``, ``BUFx8`` (LVT)
     - Leaf and balancing buffers. Every SLVT cell is barred while the tree is built, so the dummy loads that
       balance the branches are LVT too.
   * - Sink clusters
     - 20 flip-flops within 12 um
     - A band holds about 740 flip-flops in 45 x 37 um, so 20 of them fill a patch of about 12 um. A leaf buffer
       then drives about 12 fF of clock pins and about 20 um of wire.
   * - Buffer distance
     - 50 um
     - The trunk's 158 um then take at most three repeaters, and 50 um of M5 adds only about 5 ps.
   * - Dummy loads
     - kept (356 cells)
     - They even out the load of the leaf buffers. Without them the skew at SS was 55 ps instead of 36 ps.

The insertion delay is the clock arrival at the flip-flops' clock pins, counted from the ``clk`` port, midway
between the early and late derated arrival. The skew is the spread between the earliest and the latest
flip-flop.

.. list-table:: Insertion delay and skew (ps)
   :header-rows: 1

   * - Stage, parasitics
     - SS mean
     - SS min to max
     - SS skew
     - FF mean
     - FF min to max
     - FF skew
   * - 4_1 tree, estimate (``make tile-cts``)
     - 294.8
     - 274.4 to 310.1
     - 35.6
     - 164.7
     - 152.5 to 176.1
     - 23.6
   * - 5_1 global route (``make tile-route``)
     - 302.7
     - 283.0 to 321.6
     - 38.6
     - 170.1
     - 157.5 to 182.2
     - 24.7
   * - 6 final, extracted (``make tile-final``)
     - 263.9
     - 244.9 to 283.8
     - 39.0
     - 151.1
     - 137.3 to 164.5
     - 27.1

The final stage of ``make tile-final`` reports the extracted figures in ``build/wge_tile/reports/``. They count the
SDC's driving cell on ``clk`` (BUFx2 into the clock root's 13.6 fF), which the top does not have. The top's clock
tree therefore reads ``build/wge_tile/views/wge_tile.pin_clock.json``, which the SS and FF view sessions write from
the tile's extraction with no driving cell, and delivers each tile's ``clk`` pin earlier by that mean insertion
delay. At SS the two differ by 54 ps (256.9 against 203.0 ps); the top of runs D to F was balanced to the first, so
its registers were clocked about 40 ps after the tiles' (flat timing of run F), which cost the top-to-tile paths
setup and the port inputs hold there.

After the tree the SDC is read again with ``::clock_tree_built`` set, so the port budgets count from the register
nearest the mean arrival. ``flow/cts_repair.tcl`` then repairs slew, capacitance and fanout, setup (LVT first,
then SLVT) and hold at SS and FF with a hold margin of 10 ps, because the tile's hold read 4 to 6 ps worse in
flat timing of both levels than in the tile alone. ``scan_en`` is released for the hold repair, so the paths from
each flip-flop to the next in its scan chain are repaired together with the functional paths, and the shift mode
needs no second pass. The repair inserts about 3,100 hold buffers. About 900 of them end on a scan input, where
a flip-flop's output goes straight to the next one in its chain, and most of the rest sit behind the input ports,
whose minimum delay of 0 counts from the mean arrival while the derated capture clock of a later register comes
after it.

Routing
-------

Signals route on M2 to M6 and the clock on M4 to M6 (``TILE_MIN_ROUTING_LAYER``, ``TILE_MIN_CLOCK_LAYER``,
``TILE_MAX_ROUTING_LAYER``). Cell pins use M1, and the power grid ends on M6. Nothing of the tile lies above M6,
which is the specification's top layer for the tile.

``flow/global_route.tcl`` routes with a capacity reduction of 25% on every layer and stops on any overflow. It
times the design on the global routes' parasitics, repairs again when setup is negative or hold is below half its
margin, and routes the moved nets again. ``flow/detail_route.tcl`` routes with the thread count fixed at 6 and fails
on any marker the router leaves. ``flow/fill.tcl`` fills every free site with the platform's filler and decap cells
of both threshold voltages, because an SLVT cell's neighbour must carry the same implant, and the taps stay where
they are. Before that it removes tie cells that drive nothing and names the port bits plainly (``psum_in[0]``), so
that the final netlist has the RTL's buses. ``flow/final.tcl`` writes the database, DEF and netlist, then extracts the
parasitics with the platform's ``rcx_patterns.rules``, which have one corner, read for SS and FF alike.
``flow/gds.py`` streams the DEF with KLayout, the platform's layer map and the kit's cell GDS, with the cells kept
as instances.

.. list-table:: Routing (``make tile-route``)
   :header-rows: 1

   * - Layer
     - Usage at global route
     - Overflow
     - Wire after detailed route (um)
   * - M2
     - 40.4%
     - 0
     - 35,706
   * - M3
     - 52.7%
     - 0
     - 78,524
   * - M4
     - 11.6%
     - 0
     - 20,633
   * - M5
     - 13.9%
     - 0
     - 13,829
   * - M6
     - 1.1%
     - 0
     - 1,240

The detailed route ends with no marker and 331,028 vias, after 64 minutes on 6 threads.

Floorplan check
---------------

``make tile-check`` runs ``scripts/check_floorplan.py`` on the tile after detailed placement, as CI does, because the
input buffers stand on their pins outside the core until the tile is legalized. It fails on any of
the following:

- the flow's settings differ from the targets: utilization 0.58, height over width 3.5, four scan chains, a tap
  distance of at most 30 um, and a top routing layer equal to the locked limit (M6);
- the core's height over width is off 3.5 by more than 0.05, the starting utilization is off 0.58 by more than 0.01,
  or the placed utilization exceeds 0.70;
- a cell is unplaced or has its centre outside the core;
- fewer than 75% of a column's cells, or its median cell, lie outside its band, or the bands are out of order;
- a cell is more than 30 um from a tap in its row;
- a port is on the wrong edge or layer, a pin stands on the north edge, a supply pin is not on M6 alone,
  ``psum_out[i]``, ``scan_out[c]`` or ``psum_out_valid`` is not at the height of its west partner, a partial-sum lane
  leaves its band or its bits are out of order, an ``act_word`` ring is split, or ``clk`` is more than 1 um from the
  middle of the south edge;
- a register is not the scan cell, a scan enable or a clock gate's test enable is not driven by ``scan_en``, a scan
  flip-flop is on no chain or on two, a chain does not run from ``scan_in[c]`` to ``scan_out[c]``, or chain lengths
  differ by more than one.

The check fails on a bad input. With ``psum_out[40]`` moved up by one M4 track in a copy of the placed tile, it
stops with::

   check_floorplan: FAIL psum_out[40] is not at the height of psum_in[40]
   check_floorplan: 1 failed, 6167 passed (...)

and exit status 1.
