Sign-off of wge_tile, first whole run
=====================================

``signoff run signoff/wge_tile.toml --record -j 4 --out build/signoff/wge_tile`` on the routed tile of commit
3a23545 (``make tile-final``) ended in ``SIGNOFF OPEN``: 24 checks passed, and the two open checks are listed in
``signoff/pending``. The run took 35 minutes. Its figures are in ``runs/signoff.csv``, which the run wrote and which
is committed as it came::

   OPEN  electrical   12 of 13 items passed, 334 s
   OPEN  gatesim      10 of 11 items passed, 1885 s
   PASS  drc          3 of 3 items passed, 2061 s
   SIGNOFF OPEN wge_tile (not signed off): 24 passed; open: gatesim, electrical; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func`` at SS (worst: ``c3_valid_reg`` to ``psum_out_valid``)
     - +8.3 ps
   * - Hold slack, ``func`` and ``shift`` at FF
     - +1.1 ps
   * - Setup slack, ``shift`` at SS
     - +1,375 ps
   * - Clock insertion at SS, skew, slew at TT
     - 263.9 ps, 39.0 ps, 32.6 ps
   * - Port-register skew at SS
     - 18.6 ps (limit 44.4 ps)
   * - Die, core, cell area
     - 46.278 x 159.300 um, 45.198 x 158.220 um, 4,579 um2
   * - Utilization (cells, taps over the core)
     - 64.6%
   * - Placed cells, logic cells after synthesis
     - 33,920, 28,977
   * - Router markers, DRC markers beyond the stock set, LVS
     - 0, 0 (12,716 stock markers), pass
   * - Power of the workload at TT, static IR drop
     - 16.6 mW, 0.43% (limit 1%)
   * - Coverage, mutants
     - 96.8% of lines and 97.1% of branches, 90% killed

The two open checks:

- ``electrical:port_buffers``: 121 ``psum_in`` bits enter the chain adders with no buffer between the port and the
  logic. The other inputs got one from repair. The flow inserts no input buffers ahead of global routing, and adding
  them to the routed tile would need a new route (its first pass alone ran over 20 minutes and was stopped). The next
  tile build inserts them after placement.
- ``gatesim:synth/build``: synthesis splits every bus port into bits (``splitnets -ports``), so the bench cannot bind
  the synthesized netlist. The final netlist has the buses again (the fill stage renames the ports), and all ten bench
  runs pass on it from three random starts and from all ones. The next synthesis keeps the buses.

An earlier run of this layout (``build/signoff/tile_full_2``) failed the ten gate-level runs at time 0 on the top's
assertion in ``wge_act_ingress`` ("release of a free bank"): a gate-level run starts every register at random, and
the reset ranks had not yet acted. The bench now holds the design's assertions off until the first reset has been
applied for eight cycles (``$assertoff``, then ``$asserton``), and ``signoff run signoff/wge_tile.toml --only
lock,design,bench,gatesim`` then passed every final-netlist run.

Not run here: flat timing with the top (the top has no routed layout yet) and the tile's hold inside the top, where
flat timing is expected to read a few picoseconds worse than the +1.1 ps above.
