ECO 1 on wge_top
================

ECO 1 adds ``STATUS.NONFINITE`` and ``CONFIG.REVISION`` to release 1.0 (commit e93118b) as a functional ECO on
the released top's routed database before fill (*Floorplan of wge_top*, section ECO 1). This record covers the
first session of the work: the patches and their benches, the clean rebuild of release 1.0 that the fingerprint is
to be written from, and a trial of the ECO flow on an earlier database of that rebuild. The ECO is not signed off,
and release 1.1 is not made.

Patches and bench
-----------------

The RTL patch adds one flag register at the egress, one register beside each of the four job-end ranks and
``u_regs.nonfinite_reg``, and changes the read data of ``STATUS[2]`` and ``CONFIG[16]``. Synthesised with the
released top's script and settings, the patched copy has 24,249 own cells against release 1.0's 23,683, and 5,993
flip-flops against 5,987. Its registers are release 1.0's with the six new ones, name for name. The cell count
differs by more than the ECO because ABC maps the changed modules afresh; the layout takes only the logic in front of
the new and changed registers from it.

``signoff run signoff/wge_top_eco1.toml --only lock,design,bench,coverage,mutants`` on the patched copy passed every
item (bench 16 of 16, coverage, mutants). The first attempt failed ``design``, because the bench then had 18 runs
and the sign-off takes at most 12::

   fail bench/runs: 18 runs (at most 12)

The eight sequences of the non-finite tests now run as two runs, ``nonfinite`` and ``nonfinite_resets``. The
mutation run left survivor 96, the reset write of ``job_nonfinite_rank[3]`` disabled, which the bench then caught
only after a core-reset offset sweep was added (*Verification*, section Non-finite results (ECO 1)). The other
survivors are the release's. CI on commit 1e7bf2d (a clone, empty ``HOME``, run beside the rebuild below at the
lowest priority) passed 14 of 14 steps in 26 minutes, the ECO's bench, coverage and mutants taking 21 of them.

The project's checks now read the final databases by name. On the clean rebuild before the top's final stage::

   check-vt: missing build/wge_top/6_final.odb
   check-floorplan: missing build/wge_top/6_final.odb
   check-scan-top: missing build/wge_top/6_final.v

Clean rebuild of release 1.0
----------------------------

A clone of e93118b with an empty build folder ran ``make tile-final top-synth`` and then ``make top-final``, at
the release's thread counts, from 21:52. The tile took 84 minutes to its timing reports, 58 of them in detailed
routing (the machine also ran the benches above). The top reached its detailed route in 45 minutes, and the route
took 76 minutes with 0 violations. The first repair pass routed clean (67 minutes for its route), and the second
pass's route was still running when this record was written, so the routed database before fill, ``6_2_eco2.odb``, and with it the fingerprint
``eco/wge_top_1.0.fingerprint``, do not exist yet. ``make eco1-fingerprint`` and everything after it in ``make
signoff`` fail until the fingerprint is written from that database (``make eco1-fingerprint-write``) and committed.

``scripts/fingerprint.py`` has so far been run only on the rebuilt tile's databases, not on the top. Written from
the detailed placement (32,045 instances, 31,039 nets), it matched that database and failed on the global placement
before it::

   fingerprint: build/wge_tile/3_2_dplace.odb matches /tmp/fp_tile.txt (63089 lines)
   FINGERPRINT MATCH
   fingerprint: 30445 inst lines changed
   FINGERPRINT MISMATCH

Trial of the ECO flow
---------------------

To try the flow before the released database exists, ``make eco1-route`` ran in ``build/wge_top_eco1_trial`` on the
rebuild's ``6_2_route.odb`` (the detailed route before the release's own repair passes), with the fingerprint step
skipped and 6 routing threads. It is a trial and not the ECO: that database still misses hold, which the release's
repair passes fix.

The edit found the six new registers, copied 77 gates from the patched netlist, removed the five gates that fed only
the two read-data bits, and placed every new cell in a free site within 10 um of its target::

   eco1_edit: 83 cells added (6 registers), 5 removed, 83 nets added, 107 changed, 6 clock leaves gain a sink
   eco1_edit: scan job_rank[3].nonfinite_in_reg ahead of job_rank[3].done_in_reg on chain 6 (clk)
   eco1_edit: scan u_regs.nonfinite_reg ahead of u_regs.done_reg on chain 4 (clk)

The chains gained two registers each on chains 4, 5 and 6 (1,424, 1,480 and 1,467 flip-flops). The repair, on the
extraction of the released route with the new and changed nets estimated, added 23 cells, 17 of them delay cells in
front of ECO endpoints, and changed no released cell. The resizer's own hold repair stopped on a released driver
(RSZ-3009), and a delay cell in front of a released register's pin on its dont_touch (RSZ-3017); both were
replaced by the targeted loop in ``flow/eco1.tcl``:

.. list-table:: ECO endpoints in the trial, estimated
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - after the edit
     - +318.6
     - -43.7
   * - after ``repair_design``
     - +11.4
     - -4.3
   * - after setup repair
     - +35.9
     - -4.3
   * - after the delay cells
     - +187.1
     - +15.2

The guides session found guides for all 106 nets without wires. The detailed route of the 213 changed nets took
47 minutes for its first pass over the whole die, as the release's own repair routes do, and was stopped in its
second pass (467 markers at 60%, 83 minutes in) to free the machine for the release's second repair pass, which the
fingerprint waits for. Whether the six clock leaves keep their wires (``scripts/eco1_wires.py``) was therefore not
seen.

Open
----

- The fingerprint of release 1.0, its check, and its failure on a database of another run (E3).
- The ECO on ``6_2_eco2.odb``, fill, final stage, its sign-off and the project's checks on its top.
- The before-and-after table (cells, nets rerouted, setup and hold at SS and FF, port-register skew, ``clk`` to
  ``s_axi_aclk`` hold, IR drop, power), and the goals of ``signoff/wge_top_eco1.toml`` for cells added and nets
  rerouted, which wait for the planned figures of the real run.
- Release 1.1: one ``make signoff`` from a clean checkout, the release runs and the hand-off of the ECO's top.
