Constraints of wge_top
======================

The top level is constrained in two modes, each in its own file: ``constraints/wge_top.func.sdc`` for functional
operation and ``constraints/wge_top.shift.sdc`` for scan shift. Both are read unchanged by the flow and by sign-off.
Times are in ps and capacitances in fF, the units of the kit's Liberty files.

Clocks
------

Both clocks are created on their own ports and timed together. ``s_axi_aclk`` is ``clk`` divided by two outside the
block, and its rising edges coincide with every other rising edge of ``clk``. There is no asynchronous clock and no
clock group.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` period
     - ``func`` waveform
     - ``shift`` period
   * - ``clk``
     - ``clk``
     - 888.9
     - 0, 444.45
     - 4000
   * - ``s_axi_aclk``
     - ``s_axi_aclk``
     - 1777.8
     - 0, 888.9
     - 4000

Because the two clocks share their rising edge at time 0, every path between them is timed as a single-cycle path
of 888.9 ps. A path launched by ``s_axi_aclk`` at 0 is captured by ``clk`` at 888.9, and a path launched by ``clk``
at 888.9 is captured by ``s_axi_aclk`` at 1777.8. This matches the toggle handshake between the AXI side and the
core, which is specified for exactly these paths.

The uncertainty is 27 ps for setup and 8 ps for hold on both clocks, in both modes.

Port-to-port skew
-----------------

The chip delivers the ``s_axi_aclk`` port edge within 30 ps of the ``clk`` port edge, early or late, at every
corner (see *Integration*). The skew is given as source latency of ``s_axi_aclk``: -30 ps early and +30 ps late,
with ``clk`` as the reference at 0. Every path between the two clocks therefore sees the skew at its worst, setup
and hold alike. Once the clock tree is built and the clocks are propagated, clock reconvergence pessimism removal
takes the skew out of the paths within ``s_axi_aclk`` (a hold path from ``u_axil`` to ``u_axil`` shows a credit of
60 ps). With ideal clocks, before the tree, those paths carry the 60 ps as pessimism.

Derates
-------

All cell and net delays carry a derate of 0.95 early and 1.05 late. The SRAM views (``fakeram7_64x256``,
``fakeram_256x64``, ``fakeregfile_128x64``) are typical only, so their cell delays carry 0.90 early and 1.10 late.
Figures that rest on these views are estimates.

Modes
-----

``scan_en`` is held by case analysis in both modes. In ``func`` it is 0, so every scan flip-flop takes its
functional input and every clock gate follows its own enable. In ``shift`` it is 1, so every scan flip-flop takes
its chain neighbour and every clock gate is open. The transition of ``scan_en`` itself is not timed.

Port budgets
------------

Every input is driven by ``BUFx2_ASAP7_75t_R``, clock ports included, and every output drives 4 fF. The budgets
count from the mean clock arrival at the registers of the port's clock. The constraints take the delay from
``at_mean_arrival`` of the sign-off package, which gives ``-clock`` alone before the clock tree is built and adds the
register nearest the mean arrival as ``-reference_pin`` once it is built. Each budget is a ``-max`` delay, and the
``-min`` delay is 0.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input
     - Output
   * - ``s_act_valid``, ``s_act_data``, ``s_act_ready``
     - west
     - ``clk``
     - 400
     - 400
   * - ``s_grad_valid``, ``s_grad_data``, ``s_grad_ready``
     - west
     - ``clk``
     - 400
     - 400
   * - ``m_res_ready``, ``m_res_valid``, ``m_res_data``, ``m_res_last``
     - east
     - ``clk``
     - 356
     - 356
   * - ``s_axi_*`` except ``s_axi_aclk``
     - south
     - ``s_axi_aclk``
     - 890
     - 890
   * - ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - ``clk``
     - 400
     - 400
   * - ``scan_in[8]``, ``scan_out[8]``
     - south
     - ``s_axi_aclk``
     - 400
     - 400

Each stream input reaches its registers through a few gates, so the 400 ps and 356 ps budgets leave most of the
rest of the cycle to the wire from the pin. The ingress units and the result FIFO compute their next ready, count,
free flags and ``adv`` from registers for both outcomes of the cycle, and the port's handshake selects between them.
``rst_n`` goes straight into the three registers of the request rank, the copy for the middle of the strip and one
at each end, about 460 um from the pin, and into the ``s_axi_aclk`` register of the AXI4-Lite slave that closes
its ready signals. That path is timed from the ``clk`` edge that launches ``rst_n`` to the next ``s_axi_aclk``
edge, one ``clk`` cycle as for the request rank, with the same 400 ps budget and the 30 ps port skew of
``s_axi_aclk`` on top. That register stands at the end of the west copy's line and takes its clock late through
pads, as the request registers do (*Floorplan of wge_top*, section ECO 1).

In ``shift`` every port has a budget of 1600 ps on its own clock: ``s_axi_aclk`` for the AXI4-Lite ports and chain
8, ``clk`` for all others.

Exceptions
----------

The top level has no false path, multicycle path, disabled arc or clock group. The only held values are the case
analysis on ``scan_en`` above. The flow fails a stage when a name in the constraints matches nothing or when
``check_setup`` reports an unclocked register, an unconstrained endpoint or a combinational loop.
