=============
Design review
=============

The plan was reviewed from the requirements and the plan alone, twice, by working concrete
cases through it. Each finding below held against the plan as it then stood and changed it. The
last column names the testbench run (``tb/README.rst``), model test (``model/``) or layout run
(``runs/``) that covers it. Findings 11 to 16 come from the second review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Back-to-back frames of two octaves: the last tile of frame F is read out after the
       configuration changed for F+1, so it is filtered, thresholded and tiled with F+1's
       settings and its bottom band is lost.
     - high
     - A commit bit travels with the frame-start slot through the lanes and the queue. Every
       unit, and every stage of a pipelined unit, loads its own copy when the bit passes it.
     - bench ``test=config``
   * - 2
     - Queue entries carry no tile identity, so an empty tile between two populated ones shifts
       the next tile's coordinates, and a band waits forever behind an empty last tile.
     - high
     - Every tile writes a start-of-tile and an end-of-tile entry with its position and flags,
       empty or not. The band store empties at a frame's first tile.
     - bench ``test=empty_tiles``
   * - 3
     - The compactor had no buffer that the issue credit could count on, so either candidates
       overflowed or every tile ran at a third of the rate.
     - high
     - A 120-entry register FIFO in the compactor, and a credit taken against it alone.
     - bench ``test=dense`` (no loss), ``test=workload`` (2,048 cycles a tile)
   * - 4
     - SRAM input hold at the slow corner (about 1 ns) against a clock-to-Q of 0.37 ns would
       take 600 padded pins, over 2% of the cells once the delay cells are banned.
     - high
     - All 14 macros are clocked from an early branch of the tree, about 0.8 ns ahead.
     - routed timing at slow and fast, and ``make check_hold_share`` and ``make
       check_eco_hold_share``: 0.39% on the frozen block (r08) and 0.47% on the ECO (r09), with
       no delay cell in either
   * - 5
     - Lane logic packed into the west of the centre band at about 80% density.
     - high
     - The row gaps move to the east ends of rows N2 and S2, and the DoG and detector logic sits
       under them.
     - density map and layout picture of the first placement (``runs/``)
   * - 6
     - A frame with no keypoints never ends, so the next frame's records are counted into it.
     - medium
     - Every frame ends with an end-of-frame record, sent on its last end-of-tile entry.
     - bench ``test=dark``
   * - 7
     - A reset of one side during a commit or snapshot mixes old and default values in the
       active configuration.
     - medium
     - Shadow and snapshot data have no reset, only handshake flags do, and the core's active
       copies all return to the reset values together.
     - bench ``test=resets_clk``, ``test=resets_apb``
   * - 8
     - The 512-word SRAM read budget was miscomputed (0.70 and 0.54 ns instead of 0.85 and
       0.70 ns).
     - medium
     - Budget corrected in the plan, with the early macro clock.
     - placed and routed timing of the tile buffer and band store reads (``runs/``)
   * - 9
     - The north macro row ended 17 um from the keep-out, and the rows fix the width.
     - medium
     - Gaps at the east ends of the rows. The rows set the width and the first synthesis sets
       the height.
     - floorplan check script in CI
   * - 10
     - ``cells = 200000`` would let a 300,000-cell synthesis pass the size check.
     - medium
     - No change to the limit, which is a ceiling. ``LANES`` is chosen at the first synthesis
       as the value nearest 100,000 logic cells.
     - first synthesis record in ``runs/``
   * - 11
     - The merger needs a tile's position and last-row flag before its candidates, but they came
       only in the end-of-tile entry behind them, and a dense tile can hold more candidates than
       the queue.
     - high
     - A start-of-tile entry with the position and flags precedes the candidates. The credit
       reserves one FIFO entry each for the start and end entries.
     - bench ``test=basic``, ``test=empty_tiles``, model tests
   * - 12
     - Nothing told the block a tile's octave or the octave's size, so a camera image of six
       octaves was tiled as one size.
     - high
     - ``pix_tuser`` marks each octave's first beat. The scheduler counts octaves, derives each
       size from the base size, and carries the octave in the tile entry. Commits are taken only
       at octave 0.
     - bench ``test=octaves``, model octave-size test
   * - 13
     - A commit arriving between the scheduler's and the merger's frame starts was loaded by the
       merger but never by the filters, and reported complete.
     - high
     - The scheduler alone decides at a frame start whether the frame takes the commit, and the
       decision travels as the commit bit. Units load only on it.
     - bench ``test=config`` (commit while the queue holds the previous frame)
   * - 14
     - ``presetn`` during a commit that the scheduler had taken cleared both handshake flags, so
       software could rewrite the shadow before the merger loaded it.
     - medium
     - The core keeps a busy level from take to the merger's load. It crosses into ``pclk``
       through synchronizers that reset to busy, and blocks shadow writes and commits.
     - bench ``test=resets_apb``
   * - 15
     - With the band store empty, a tile's own new band entry became the band head and was
       merged as if it came from the tile above, giving a false keypoint 48 rows too high.
     - medium
     - Band entries carry the parity of the tile row that wrote them, and only entries of the
       row above are merged.
     - bench ``test=band_sparse``, model test
   * - 16
     - With four candidates reserved per slot, a 120-entry FIFO at depth 30 stalls issue on
       every occupied entry, so an empty tile takes 2,049 cycles.
     - medium
     - Strict extremum tests allow at most two candidates per slot, so a slot reserves two,
       plus one per tile entry.
     - bench ``test=workload``

Findings on the signed-off block
================================

Two findings were raised against the results of r08, after the first sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 38 34 24

   * - #
     - Finding
     - Fix
     - Covered by
   * - 17
     - The run records gave the routed layout's slack but no path, so nobody could see which
       groups of paths were close.
     - ``scripts/timing_summary.py paths`` lists the worst setup paths at slow and hold paths at
       fast by group (macro read, macro write, ports, clock crossings, register to register,
       resets) from the sign-off's timing tables, for the frozen block and for the ECO.
     - ``runs/r09_eco_kit_update.rst``, ``make timing_summary`` in ``make signoff``
   * - 18
     - The ``tile_user`` mutant was caught only because the dense run's seed happened to make a
       frame's first slot wait for credit.
     - The dense run first holds the keypoint stream and sends flat one-tile frames until the
       input stalls, so a frame start waits for credit by construction.
     - bench ``test=dense``, sign-off ``mutants`` (mutant 27 caught on five seeds)

Findings on release 1.0
=======================

Four findings were raised against release 1.0, before the base layers of the updated-kit layout
are fixed. Release 1.1 answers them.

.. list-table::
   :header-rows: 1
   :widths: 4 38 34 24

   * - #
     - Finding
     - Fix
     - Covered by
   * - 19
     - The layout has no spare cells, so a functional fix after the base layers are fixed needs
       new masks.
     - 121 spare clusters (a scan flop, inverters, buffers, NAND2, NOR2, AOI21, OAI21, XNOR2,
       MUX2 and their ties), every logic cell within 147 um of one, and a scripted metal-only
       procedure, tried on a copy of 1.1.
     - ``make check_spares``, ``make metal_fix``, sign-off runs r11 and r12
   * - 20
     - The layout has no decap, and the reason given in ``flow/config.mk`` rests on no run.
     - 71,803 decap cells (2,227 pF) inserted before detailed routing. DRC with the kit's extra
       rules gave 0 markers on M1.b and every other rule. Decap after routing was not tried.
     - ``runs/r11_spares_decap.rst``
   * - 21
     - Fill uses only one- and two-site cells, about 304,000 instances.
     - Decap takes every gap of four sites or more, and the fill list starts with
       ``sg13g2_fill_8`` and ``sg13g2_fill_4``. About 59,000 fill cells remain, all in gaps of one
       to three sites.
     - ``make check_spares`` (fill counts)
   * - 22
     - The README picture shows wires, not the floorplan.
     - ``make floorplan_picture`` draws the 1.1 layout with labelled macros, cells coloured by
       unit, spare clusters and flops marked and wiring off (``doc/images/kpd_floorplan.png``).
     - ``make floorplan_picture_bad``

Findings on release 1.1
=======================

Five findings were raised against release 1.1. The RTL and the testbench are frozen, so the
first four are answered in the documents and in a directed simulation of the project's own
(``tests/directed/``), which runs in CI and fails on each of three broken RTL copies
(``make test_directed``).

.. list-table::
   :header-rows: 1
   :widths: 4 38 34 24

   * - #
     - Finding
     - Fix
     - Covered by
   * - 23
     - ``CTRL`` is given a reset value of 0, but the first transfer after ``presetn`` reads 0x3
       and a shadow write there is refused with ``PSLVERR``. The testbench's poll retries, so
       it never sees this.
     - The register table and the integration notes give the behaviour: transfers decided at
       the third and fourth ``pclk`` edge after the release see the synchronizers' reset level
       of 1, and software reads ``CTRL`` until it reads 0 before it writes.
     - ``make directed``, group ``presetn_window`` (70 checks)
   * - 24
     - ``COMMIT_DONE`` and ``irq`` are set two to three ``pclk`` cycles before ``COMMIT_BUSY``
       reads 0, and a shadow write in that window is refused.
     - A row in "Requests that meet" and a paragraph in the integration notes: software waits
       for ``COMMIT_BUSY`` = 0, not for the interrupt, before it writes.
     - ``make directed``, group ``done_window`` (83 checks)
   * - 25
     - A comment in ``rtl/kpd_cfg_cdc.sv`` says that a commit withdrawn by ``presetn`` can still
       be taken within two ``clk`` cycles. It is four to five: two synchronizer flops and the
       scheduler's two request flops.
     - The two comment lines are corrected in place, so every line of the file stays where it
       is and nothing that synthesis derives from the source moves. ``doc/plan.rst`` ("Resets")
       and the interface's reset table give four ``clk`` edges, with the staging copy loading at
       the fifth (31 to 39 ns after the assertion).
     - a throwaway simulation of the request flags; no test in CI
   * - 26
     - ``FRAME_ERR`` is provoked only by a stray ``pix_tuser`` on beat 5. A frame whose first
       beat lacks ``pix_tuser``, and ``pix_tuser`` on beat 0 of a later tile, are not exercised.
     - The directed simulation drives both on a two-tile frame of the ``dark`` case: every beat
       is used as counted, the records equal the model's, ``FRAME_ERR`` is set, and a clean frame
       afterwards clears it. ``tb/README.rst`` lists the gap of the locked testbench.
     - ``make directed``, group ``frame_err`` (39 checks)
   * - 27
     - 14 spare flops of 1.1 were hung on leaves that also clock a clock gate, 0.5 to 0.85 ns
       ahead of the registers, which set 1.1's clock skew figure of 0.845 ns.
     - 1.1 keeps them. In 2.0 the spares are placed before the clock tree, each flop beside a
       register of the root clock, and the tree clocks them with the registers.
     - ``make check_gated_spare_clocks``, which fails on the 1.1 layout
       (``make test_check_gated_spare_clocks``)

Review of the clock-gating plan
===============================

The section "Clock gating (release 2.0)" of the plan changes the clock plan, so it was reviewed
from the requirements and the plan alone by working concrete cases through it. Nine findings
held against its first text, and the plan now answers each. A tenth case (gate enables against
the resets and the first cycles after each reset) needed no change.

.. list-table::
   :header-rows: 1
   :widths: 4 38 34 24

   * - #
     - Finding
     - Fix
     - Covered by
   * - 28
     - The 225 mW target is never added up: the quiet groups alone save about 26 mW, the busy
       gated groups and the tree's leaf nets are not counted, and the workload's input and
       back-pressure duty is not stated.
     - A power budget by group before and after, from the sign-off's power check of 1.1 and 2.0,
       with the workload's ``pix_tvalid`` and ``kp_tready`` duty.
     - ``make power_groups`` on the 1.1 and 2.0 power runs (``runs/``)
   * - 29
     - The gate counts (1,430 without a minimum, 871 with it) do not agree with 182 bits left in
       small sets.
     - The difference is how synthesis splits the same sets, not small sets: without a minimum
       it made gates of 4.7 bits on average. The text says so.
     - synthesis log of each build (``SEQ-011``)
   * - 30
     - Hold: skew between gated and free leaves grows, and paths from free to gated registers,
       the compactor's ``entry_data`` into the candidate queue's SRAM, and scan hops between
       gated and free neighbours are not quantified, nor the hold-buffer share.
     - Arrivals of gated and free sinks and hold at both corners, the macro-input hold, and the
       hold-buffer share, from the 2.0 sign-off.
     - sign-off ``slack`` in ``func`` and ``shift`` at both corners; ``make check_gated_hold_share``
   * - 31
     - The mechanism given for 1.1's worst path does not match the circuit: ``u_product_gate``
       drives 99 flops through a subtree, so the tree balances registers, not gate pins.
     - The text gives register arrivals behind both kinds of gate, and the lag as a change
       against 1.1.
     - sign-off ``slack``
   * - 32
     - Port-register skew rests on "the tree balances every sink to the same mean", which says
       nothing of a single register, and the fast corner is not given.
     - The deviation of the port registers at both corners from the 2.0 sign-off.
     - sign-off ``clocks`` (port skew)
   * - 33
     - Scan: the order of spare insertion and chain stitching is not stated, and nothing shows
       that every gate's test pin reached ``scan_en``.
     - The chains are stitched before the spares are created, so no spare is on a chain. The
       floorplan hook stops on a gate whose test pin is still tied, and the shift simulation
       runs through every chain of the 2.0 netlist.
     - ``make gated_scan``; ``make check_gated_spares`` (scan item)
   * - 34
     - Spare flops stand far from their clusters where every register around is gated (the
       compactor FIFO), so a fix there takes a long wire, and all 2.0 spare flops are on
       ``clk``.
     - Stated as a weakness with its figures. A fix that needs ``pclk`` moves the flop's clock
       as in the 1.1 procedure.
     - ``make check_gated_spares`` (distances); listed in the README's open items
   * - 35
     - The enables of the staging copy and the snapshot are misstated: the staging copy loads
       on the scheduler's commit take at a frame start, not on the synchronized request, and
       the ``pclk`` snapshot registers are in no row.
     - The table gives ``commit_take`` and ``snapshot_take``, and the ``SNAP_*`` registers are
       stated as ungated. The crossing constraints are unchanged.
     - sign-off ``crossings`` (qualified schemes through the gates)
   * - 36
     - The drop-in claim covers only the physical view. Insertion delay, the Liberty model, the
       netlist, the SPEF and the scan chains all change for the chip.
     - The plan and the integration notes list what stays (LEF, pins, outline, macros, grid)
       and what changes (Liberty, netlist, SPEF, GDS, insertion delay at both corners, scan
       patterns).
     - sign-off ``frozen``; ``make check_gated_macros``; ``doc/integration.rst``

Review of the done-interrupt fix
================================

The section "Done interrupts (release 2.1)" of the plan was reviewed once, before the layout work
was taken further, from the requirements and the plan by working concrete cases through them:
a commit and a snapshot cycle by cycle, synchronizers that resolve a cycle late, ``presetn``
and ``rst_n`` before, at and inside the new wait, alone and together, a new request in the very
cycle the wait ends, a write of 1 to ``IRQ_STATUS`` in the cycle its bit is set, ``IRQ_ENABLE``
changes, a commit and a snapshot in one write, and the gate-level table against the patch, with
the complemented flops of 2.0 traced in the netlist. Seven findings held against the first text,
and the plan answers each. The cases not listed needed no change.

.. list-table::
   :header-rows: 1
   :widths: 4 38 34 24

   * - #
     - Finding
     - Fix
     - Covered by
   * - 37
     - The second equivalence step is not 2.0's: a new synthesis of the patched copy differs from
       2.0's all over the block (956 clock gates against 952, 110,183 cells against 109,866),
       so the step would compare two independent syntheses.
     - The synthesis netlist of 2.1 is 2.0's own with the change applied
       (``eco/irq_fix_synth.v``, ``eco/irq_fix_netlist.py``), and it is ``files.synth``. The
       patched RTL proves equal to the new synthesis, the new synthesis to that netlist from a
       reset of both domains, and that netlist to the layout.
     - ``make irq_fix_equiv``, ``make test_irq_fix_equiv``, ``make
       test_irq_fix_equiv_joined``; the sign-off's ``equiv`` and ``rtl``
   * - 38
     - The register description turns wrong for 2.1: a write right after ``COMMIT_DONE`` is now
       accepted, the snapshot registers hold the new snapshot two to three cycles before
       ``SNAP_DONE``, a ``presetn`` in that window leaves it with no ``SNAP_DONE``, and the
       driver advice of finding 24 no longer applies.
     - The plan's reset table gives these cases, and ``doc/interface.rst`` and
       ``doc/integration.rst`` give the 2.1 rules beside 2.0's.
     - ``make directed_irq_fix``, groups ``snapshot_ready`` and ``ready_resets``
   * - 39
     - The section names no test of the change, and the locked testbench polls ``CTRL`` before
       it reads ``IRQ_STATUS``, so it passes on 2.0 and 2.1 alike.
     - A part "Verification and hand-off": three directed groups, their bad inputs, the run on
       the 2.1 layout netlist, the scan check, the view set, ``make signoff`` and CI.
     - ``make directed_irq_fix``, ``make test_directed_irq_fix``, ``make
       directed_irq_fix_netlist``
   * - 40
     - Both flops arrive 0.3 to 0.4 ps after the latest ``pclk`` register around them, at both
       corners, and pass only by the 1 ps widening of 2.0's spare-clock check.
     - Stated in the plan as a deviation, with the figures; no nearer leaf clocks registers
       alone, and the excess changes no slack.
     - ``build/irq_fix/reports/fix.clocks.tsv``, written by ``make irq_fix``
   * - 41
     - The stage times the ``func`` mode only, so the four new scan hops are never timed there.
     - The plan says that the sign-off's ``shift`` mode times them; both ends of each hop share
       a leaf.
     - sign-off ``slack`` in mode ``shift``; the scan shift simulation of chain 15
   * - 42
     - "At most three gates" is wrong: the new paths pass four to five gates.
     - Reworded, with the slack of the new nets.
     - ``build/irq_fix/reports/fix.nets.tsv``
   * - 43
     - "Spare cells and decap" says a taken spare flop stays off the chains, which 2.1 changes.
     - The 2.1 section states the new rule and that the scan check leaves out only the free
       spare flops.
     - ``make irq_fix_scan`` (chain 15 at 445 flops)

The work order of 2.1 had been reviewed once before it was filed. Four of its findings concern
this release, and each is answered here:

.. list-table::
   :header-rows: 1
   :widths: 4 38 34 24

   * - #
     - Finding
     - Fix
     - Covered by
   * - 44
     - A direct proof of 2.1's layout netlist against the RTL stays undecided, as 2.0's left
       247 points open after 30 minutes, and a good and a bad run would cost CI an hour.
     - Three steps through synthesis netlists (finding 37), three minutes in all. The bad inputs,
       2.0's layout netlist and 2.0's synthesis netlist, end in a definite difference at
       ``IRQ_STATUS``.
     - ``make irq_fix_equiv``, ``make test_irq_fix_equiv`` in CI; the sign-off's ``rtl`` and
       ``equiv``
   * - 45
     - The release run does not fit four hours at the pace of r18's sign-offs.
     - The cause of r18's longer sign-offs is looked for first, and the release run signs off
       the frozen block, its ECO and 2.1 with ``--release``; 1.1, 2.0 and the trial are held to
       their released hashes.
     - the record of the release run, with the time of each part: ``runs/r23_release_run_2_1.rst``
       (4 h 34 min; 2.1's sign-off failed for inputs the target did not build, fixed and
       signed off in r24); a whole ``make signoff`` on the fixed commit is still to run
   * - 46
     - The 1.1 procedure would give a spare flop the reset of an unreset or gated register, or
       stop.
     - The plan names the leaf and the reset net of each flop, and the stage checks their
       drivers and stops on any other.
     - ``make directed_irq_fix_netlist`` (``presetn`` inside the wait on the layout netlist),
       ``make test_irq_fix_drivers``; the sign-off's ``slack`` and ``clocks``
   * - 47
     - The sign-off's ``record`` check fails on a configuration with no rows in
       ``runs/signoff.csv``.
     - The whole run with the kit's extra DRC rules is made with ``--record``, and its rows are
       committed before the ``--release`` run.
     - the whole run's record (r20), then the ``--release`` run r24, whose ``record`` check
       passed 20 of 20 items against those rows
