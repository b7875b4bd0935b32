Snipefly-TOB design review
==========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it
and recomputing its budgets. Only faults shown with a failing case are listed. R findings concern ordinary
operation, limits and modes, B findings the budgets, and S findings the cycle-level event pipeline that
replaced parts of the plan. T findings were found later by the testbench on the RTL, and P findings by the
layout and sign-off runs. C findings come from reviews of later changes to a unit's structure and of a
surviving mutant, each by a reviewer who had no part in the change, and a C row with no failing case records what was checked. R14 findings
come from a review of revision 800b's change (a writable SEQUENCE), made by reading the interface, the
specification and the change before any patch was written. R15 findings come from reading release 1.5's
change (spare cells, revision cells and revision 800c) against the flow scripts before it was built. R16
findings come from reading the plan of the 16-level derivative against the RTL, the flow scripts and the
revisions' patches before any of it was changed. The
design was changed as the fix column says, and the specification describes the result.

The last column names the testbench runs (``test=`` with the seeds and options of the design description), the
protocol-model runs and the run records that cover each fix. Every bench run checks each ack, release and
sequence number against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A state-port stall slipped crossing prints to cycles 0, 3 and 6. They read their rows at 2, 5 and 8 and
       wrote at 5 and 8, so a row read and a row write met on every ladder macro.
     - high
     - The ingress no longer uses the state port (B1). Events run on a fixed two-cycle slot with reads on even
       and writes on odd cycles (S2).
     - test=spacing, test=workload, the ladder's assertion that a row read and write never share a cycle
   * - R2
     - Allocation below a high-water mark put records 0 to 255 in macro 0, which bits [9:8] selected. A burst
       of 256 releases took about 512 cycles.
     - high
     - Macro select by index bits [1:0]. Frees clear a flip-flop and use no macro cycle. Each record goes to
       the macro after its level's old tail (S3).
     - test=workload, test=ladder
   * - R3
     - A repeated cancel of head A of level {A, B} decremented the count twice, deleted the level and freed B
       while it was live. A cancel of a freed and reused index removed another client's order.
     - high
     - A cancel carries index, client id, instrument, direction and trigger. It needs the live bit (with the
       previous event's clear), matching id, instrument and direction, and a level at its price with the
       record's level head.
     - test=basic, test=ladder
   * - R4
     - Level {H, Z} crossed with ``mc_release_ready`` low and H freed at once. A lower print and a new entry at
       the same price opened a level with head H, and a cancel of Z deleted it and freed a live order.
     - high
     - A level head stays allocated until the walk leaves its level. A parked level moves to the pending list
       whole.
     - test=basic, test=halt
   * - R5
     - The kit's macro models OR each write into the word and return X after an idle cycle. The init sweep
       left X in every row and a cancel's record data was gone when used.
     - high
     - Own behavioural models of both macros, named in the sign-off configuration. Wrappers register read data
       that is used later than the next cycle.
     - every bench run, test=reset_core, test=reset_cfg, test=reset_both, the four-state reset bench
   * - R6
     - Word 1 needed 65 bits (last print, valid, halted, pending head, tail and count).
     - medium
     - Pending count dropped, since the replay walks from head to tail, and a pending-valid bit added. With B1
       word 1 holds 22 bits.
     - test=halt, test=regs
   * - R7
     - An insert into a full ladder shifted the top level out of the row, and its orders were never released
       or freed.
     - high
     - An entry at a new price on a full ladder is refused as ladder full and takes no record.
     - test=ladder
   * - B1
     - The state macro's single port served the last print, bands and park updates. Alternating touched
       entries and crossing prints ran at 400 events per 1,000 cycles, below 500.
     - high
     - Last print moved to a 128 x 33 flip-flop table in the ingress (about 2,000 um2).
     - test=workload (500 events per 1,000 cycles)
   * - B2
     - Cancelled records stayed linked. In level {A, B, C, D} with A to C cancelled, D left in cycle 11. A
       level with a live head through which 1,023 orders joined and cancelled filled the store.
     - high
     - Records got a previous pointer (quantity narrowed to 24 bits). A cancelled record other than the head
       is unlinked and freed at once, so a level holds at most one dead record.
     - test=basic, test=store
   * - B3
     - At ``LEVELS`` 18 nine ladder macros need a 240 to 250 um row, wider than a 238 um square.
     - medium
     - An odd macro goes at the row's end with its own channel, and the outline is worked out again for the
       chosen ``LEVELS`` (about 260 x 235 um at 18).
     - floorplan check in CI (``LEVELS`` 12 has no odd macro, so that case is not run)
   * - B4
     - An entry needed a new-record write, an old-tail read and write and a free-list read. With one release a
       cycle that took 8 of the 8 macro slots per event, and recycled records could share a macro.
     - medium
     - Free list held in flip-flops with a free-index queue per macro (S3). Patches wait in per-macro queues,
       the walk comes before them, and the ingress stops before a queue fills.
     - test=workload, test=store
   * - B5
     - Compare and shift started at the macro outputs and came to about 1,259 ps with OCV, against 1,244 ps at
       770 MHz (estimate, typical-only macro view). Closing it in SLVT needed about 11,000 cells.
     - high
     - A read-row register beside the engine starts the path at a flip-flop, about 165 ps sooner. Latency
       rises to 9 cycles, within 10. Trial synthesis then showed the bypass multiplexer at the start of the
       path, so the bypass moved in front of the read-row register.
     - run record *Trial synthesis and the choice of LEVELS*, run record *First full layout pass at 12 levels* at 1.298 ns before the bypass move (+172 ps, 1.84% SLVT), 1.25 ns
       not yet run
   * - S1
     - A cancel read its record in C0 while the previous event's unlink was not yet queued. In level
       A-B-C-D, cancels of B and then of C one slot later left A.next pointing at C.
     - high
     - The cancel's record copy is merged with the queued operations and patched with the previous event's
       operations up to its compare cycle.
     - test=basic, test=store, pipeline models (``pipeline_preload``, mutant ``no_copy_patch``)
   * - S2
     - At full rate a row write four cycles after its read came too late, so a row sequence A-B-A lost the
       first update.
     - high
     - Events on a fixed two-cycle slot. The row is written three cycles after its read, in the odd cycle. The
       event one slot later loads the write-back register instead of the macro data into its read-row register
       in C3.
     - test=spacing, pipeline model (mutant ``no_bypass``)
   * - S3
     - Records allocated in sequence put one instrument's orders in one macro. A walk held that macro for 128
       cycles and blocked a cancel's record read and the ingress.
     - high
     - Allocation state in flip-flops with a free-index queue per macro, and each record placed in the macro
       after its level's old tail. The cancel read comes before the walk.
     - test=workload, test=store
   * - T1
     - Cancel-heavy traffic on deep ladders (test=store, seed 6). A gateway entry with valid held high waited
       six slots against the bound of four. The single patch queue of the store ran one read-modify-write at a
       time, while every cancel makes two patches.
     - high
     - A 12-entry patch queue per macro with its own read-modify-write in flight, forwarding from the queue of
       the macro read. A waiting link reserves room in the gateway's check instead of blocking the slot.
     - test=store
   * - P1
     - Clock insertion at SS over the runs of the first full pass and sign-off: 330 to 360 ps against the
       350 ps limit. With the ``clk`` pin at the south-west corner, 108 ps went into a 203 um trunk of three
       buffers, and the tree below the hub was deep everywhere.
     - medium
     - Release 1.0 moved the ``clk`` pin to the middle of the south edge, where the chip cannot deliver the
       clock. Release 1.1 puts it back at the corner and keeps the margin inside the block: the tree is
       balanced in LVT and its buffers are then swapped to SLVT, about 15% faster a stage. The macro clock pins
       had BUFx12f buffers of their own, and since release 1.2 each is driven by its wrapper's clock gate
       through a one-stage BUFx12f tree. The pin plan and integration notes changed with it.
     - run records *Closure of the 770 MHz stepping* and *Release 1.1*, clock report, floorplan check
   * - P2
     - Hold at FF read +0.9 ps at sign-off after repair with a 6 ps margin at global route, so the frozen
       layout rested on a sub-picosecond figure.
     - medium
     - Hold repaired again on the routed, extracted wires before fill.
     - run record *Closure of the 770 MHz stepping*, sign-off hold slack
   * - P3
     - Sign-off of the recovered layout: 85 scan-enable pins over the 320 ps slew limit at SS. The flow held
       ``scan_en`` constant and never repaired its tree for slew, which sign-off checks in every mode.
     - high
     - Slew repaired on the routed wires with the case analysis lifted, and the leakage recovery times the
       scan-enable tree.
     - run record *Closure of the 770 MHz stepping*, sign-off electrical
   * - P4
     - Sustained workload at seed 13 (a probe outside the bench's list): 2,998 events in 6,000 cycles with all
       outputs ready. A resume waiting behind a walk of four records, with two items queued behind it, raised
       the work queue's stop flag while four entries were still free, and the ingress lost two slots.
     - high
     - The flag rises when fewer than four entries are free, which is what the three events in flight and the
       new one can push (a change after freeze, release 1.1).
     - test=spacing (its work-queue step), test=workload seeds 7 and 13, run record *Release 1.1*
   * - P5
     - Sign-off found no fanout limit in Liberty or the SDC, so its electrical check judged no fanout. 260 data
       nets of release 1.0 had 41 to 81 loads.
     - low
     - Maximum fanout 40 in the constraints of both modes, the gated tree's cluster size, which synthesis,
       placement repair and the tree builder work to.
     - sign-off electrical and sdc, run record *Release 1.1*
   * - C1
     - Review of the macro clock gates (release 1.2). The gates hold each macro's read data through idle
       cycles, where the models used to give X. A state-port reader moved one cycle late, as a control mutant
       in a scratch copy, passed test=regs up to cycle 17,499, where traffic first put a sequencer access
       between the read and its use. Without the gates it failed at cycle 6,952, on the first state read
       after reset.
     - low
     - None in release 1.2, listed as a weakness. No reader of the 11 macros uses data outside the cycle
       after a read: in a scratch copy whose wrappers gave random read data in every other cycle, with
       assertions at each reader, all 12 bench runs passed. The same random data under a simulation define
       would make the bench catch such a reader again.
     - every bench run in that scratch copy, test=regs, run record *Release 1.2*
   * - C2
     - Review of the register clock gates (release 1.2): whether each gate's enable covers every load of its
       ring slot, live-bit row or bitmap group (both clear ports, a held free, reset beside other requests, a
       write and a clear to one row), and whether an enable comes from a late port input or ``cfg_clk``.
     - -
     - A scratch copy kept the old free-running registers beside the gated ones and compared them at every
       clock, with no mismatch in all 12 bench runs. Reset clears every bit on the same edge as before, and
       every enable comes from ``clk`` registers. The review also showed that the store and ladder runs fail
       with a live-bit row gate's enable inverted, which corrected the pending list's reason for that
       surviving mutant.
     - all 12 bench runs with the comparison, four-state reset check, run record *Release 1.2*
   * - C3
     - Why control mutant 97 (live-bit row 57's gate enable inverted) survives the mutation check (release
       1.3). The check keeps the inversion, one term on that gate's enable. The frozen row cannot be cleared
       by reset either, and the check starts every run with all registers at one, so the row stays live. No
       bench run cancels an order of that row a second time or after its release, so a row that is always
       live goes unseen. From zeros or a random start, the store run at seed 6 and the ladder run fail.
     - low
     - None in release 1.3, since the testbench was locked. After it, the store run fills the store, whose
       allocation search reaches a row (record macro and address bits 7:4) only when the rows below it are
       full, and cancels one order of each of the 64 rows twice, in a level that keeps other orders. The
       first cancel must be done and the second, after the first has cleared the live bit, acked as unknown.
       The mutation check, from all ones, now catches mutant 97 in test=store at seed 6 (second cancel of
       record 579 acked as done), and the row left ``signoff/pending``.
     - test=store at seed 6, the mutation check (29 of 30 and 20 of 20 caught, the same draw), run record
       *Release 1.4*
   * - C4
     - In a run started with every register at one, the allocation bitmap's overflow assertion fires at 1 ns.
       It is guarded by the synchronized reset, which reaches the logic two cycles after ``rst_n`` falls, so
       it sees the random start state.
     - low
     - None in release 1.3 (no RTL change). After it, each module with assertions (ladder, order store,
       allocation bitmap, work queue) keeps a simulation-only flag, set while the synchronized reset is high,
       and its assertions judge state only once the flag is set and the reset has fallen. The flag starts at
       zero and stands with the assertions in an ``ifndef SYNTHESIS`` fence, so synthesis and the mutation check
       never read it, and the synthesized netlist is the same as release 1.3's, byte for byte.
     - all 12 bench runs from all ones (``+verilator+rand+reset+1``) and from zeros, with all five
       assertions built in, synthesis compared with release 1.3's netlist
   * - R14-1
     - A SEQUENCE write that waits for the release port can wait without limit. With a release in the output
       register and ``mc_release_ready`` held low, the write is never served, ``reg_ack`` never rises, and
       every later access waits behind it, STATUS and the state words included.
     - high
     - The write is acked at once and held in the register port. The gate loads it when the output register
       next loads or transfers (specification, Functional ECO).
     - test=regs of the patched bench (a release held with ready low for longer than the access), planted
       fault ``write_while_waiting`` (``make faults-800b``)
   * - R14-2
     - Three planned checks (RELEASES through the writes, both counters 0 after a core reset, the ``cfg_clk``
       reset) pass on the unpatched RTL, so they would never be shown to catch the faults they exist for. A
       RELEASES gate enabled by the transfer alone would keep its count through a core reset.
     - medium
     - Each new step is shown failing on the unpatched RTL or on a named fault of the patched RTL, and the
       ``cfg_clk`` reset case is made exact by running it with the core idle.
     - ``make faults-800b``: the patched bench on the unpatched RTL and on ten planted faults of the
       patched RTL (``eco/800b/faults/``, five of them added in release 1.5), each failing at least one of
       test=regs, reset_core and reset_cfg, run records *Release 1.4* and *Release 1.5*
   * - R14-3
     - Copying whole fan-in cones into the routed database would exceed the budget of 686 instances added,
       removed or moved, by an estimated 720 to 1,010, most of it the register read multiplexer.
     - medium
     - Cones are patched at the changed terms, and copied whole only where they are new (specification,
       Functional ECO).
     - ``make eco-800b``: 470 cells added, 2 moved, 0 removed (472 of 686), run record *Release 1.4*
   * - R15-1
     - Spare clock cells stop the clock-tree stage. A spare clock gate's GCLK has no net, so the stage's loop
       over clock gates fails on it, and a spare flip-flop that is dont_touch stops the tree builder.
     - high
     - The stage and the tree builder skip ``spare_*`` by name, and the spare flip-flops and clock gates are set
       dont_touch only after the tree (specification, Spare cells).
     - the 770 MHz rebuild's tree stage, run record *Release 1.5*
   * - R15-2
     - Spare flip-flops fail the project's scan-chain and floorplan checks: about 50 scan flip-flops on no chain,
       with a scan enable that does not come from ``scan_en``. The four-state check of 800b, which needs the
       chain check's models, then never runs.
     - medium
     - The checks count spares apart and require every spare input on its cluster's tie net.
     - each check seen failing on a spare with an input off its tie, run record *Release 1.5*
   * - R15-3
     - Revision 800b's stage clears dont_touch on every cell, its chain search fails on a spare flip-flop whose
       clock is a tie net, and its sweep of dead gates removes some 500 spares with open outputs. 800b then
       breaks its limit of 686 touched instances, and 800c finds no spares.
     - high
     - The stage leaves ``spare_*`` and the revision cells out of all three, and the change reports fail when a
       spare is missing, added, moved or changed.
     - ``make eco-800b`` on the rebuilt base, its footprint and spare count, run record *Release 1.5*
   * - R15-4
     - A STATUS[1] term ORed into ``core_rdata[1]``'s D pin without the load strobe loads 1 in a hold cycle
       while a written value waits, since ``core_rdata`` holds through its D pin. Both equivalence checks of
       800c then fail on that register.
     - medium
     - The term is ANDed with the strobe that loads ``core_rdata`` from the read multiplexer (specification,
       Metal-only ECO (revision 800c)).
     - equiv and rtl of the 800c sign-off run, run record *Release 1.5*
   * - R16-1
     - A product code in ID[15:8] changes lines that are context in the 800b and 800c RTL, bench and fault
       patches, so the patches reject those hunks, and the revisions' CI steps and ``make signoff`` fail.
     - high
     - The patches are made again on the new text, the bench takes its expected ID from the define, and the
       12-level synthesis and the 800b and 800c patched syntheses are proved equal to release 1.5's netlists.
     - CI's 800b and 800c steps, ``make eq-previous`` for the three netlists, both fault runs, run record
       *Release 1.6*
   * - R16-2
     - The define reaches only the sign-off command. Synthesis, the equivalence reference, the bench runner and
       the four-state check read the RTL without it, and the floorplan check reads ``LEVELS`` from the
       package's text, so the derivative's build synthesizes eleven macros and passes CI, or the block's
       floorplan check fails on every landing.
     - high
     - Every step takes the define from the design description (specification, 16-level derivative).
     - 13 macros in the derivative's netlist, its floorplan check failing on an 11-macro netlist, run record
       *Release 1.6*
   * - R16-3
     - A centred row in a core at the 1.2 aspect limit still overlaps the state macro's cut by about 5 um, so a
       wider core alone does not keep the west column.
     - medium
     - A wide core with the row moved east was compared at trial placement with a square core and the row
       centred. The square core was chosen, since on the derivative's synthesis the wide one had 287 edges over
       capacity against 109 at global route and lost 42 ps on the gateway's inputs, 24 ps on the compare paths
       and 70 ps on the release output path (specification, 16-level derivative).
     - the derivative's floorplan check and trial placement (``make floorplan-trial-l16``), run record
       *Release 1.6*
   * - R16-4
     - The derivative's mutants and coverage in CI would take CI past 20 minutes.
     - medium
     - CI runs the derivative's lock, design and bench, and its mutants and coverage run in its sign-off.
     - ``.ci/run`` in a clean clone, timed, run record *Release 1.6*
   * - R16-5
     - The store's write queue and patch slots are literal 12s, though the plan sizes the queue at ``LEVELS``
       entries or more.
     - low
     - Both are derived from ``LEVELS``.
     - a bench step at 16 levels that fills them, run record *Release 1.6*

Also checked without fault: area and utilization, pins per edge, the 20 um pin channels, uncontended latency,
compare and shift at 1.25 ns after B5 (thin), the release pointer chase and clock insertion (tight). IR drop
and the SLVT share could not be judged from the plan, and are left to the layout runs.
