Mangabey-ROP design review
==========================

The plan was reviewed before design work, against the requirements alone
(DR1 to DR9), again after the first full pass, by reading the plan and the
requirements (DR10 to DR14), and a third time on the signed-off design
(DR15 and DR16). The queue storage written in place for release 1.1 had a
fourth review, independent of the change, which worked full and empty, push
and pop in one cycle, a flush, a reset of each domain in mid-traffic and scan
shift through the requirements, the plan's Queue storage section and the
RTL (DR17 to DR21), first on the registered head and then on the input
FIFO's select form. It ran release 1.0's queue and the new one side by side
in four-state simulation, 200,000 cycles at each depth with random resets:
the registered head showed no difference at the outputs, unknown values
included, and the select form none while head_valid was high. Those runs
were scratch harnesses outside the repository; the queue unit bench and the
port trace are the committed covers. Each
finding below comes with the case that fails, the change made to the plan or
the design, and the test or run that covers it. No requirement was eased.
Later changes to the architecture get the same review.

The tile store's split macro clock gates of release 1.1 were reviewed the
same way (DR22 and DR23). The review ran the old and new tile store side by
side on the same inputs in two-state and four-state simulation, with resets,
flushes and scan-shift spans, comparing outputs, read data, state and every
macro word each cycle, and found no difference. That harness also was a
scratch run outside the repository; it failed on five wrong gate enables.

The plan of the 1.2 GHz speed grade was reviewed against the requirements
and the plan before any layout run (S1 to S5). The grade changed no RTL, so
no RTL review followed.

The spare cells and the metal-programmable revision of release 1.4 were
reviewed against the requirements, the plan's section on them, the
integration notes, the stitch, restitch and stage check scripts, the
synthesis script and release 1.3's figures (E1 to E5). The RTL change is
the revision wrapper alone, covered by every bench run, the port trace
against release 1.1, the queue bench, the macro clock count, the mutants
and equivalence.

The hold repair plan of release 1.3 was reviewed against the requirements,
the plan's hold repair section, the hold buffer run record, the integration
notes, the flow's clock tree, stitch, routing and ECO scripts, the
constraints and both configurations (H1 to H5). Release 1.3 changes no RTL,
so no RTL review followed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR1
     - high
     - A full stored quad overdrawn by a partial quad (coverage 0011) was merged without reading the stored line, so pixels 2 and 3 came from stale row registers.
     - The line is read at t+1 whenever the evicted line has an invalid pixel, and the merge takes stored pixels wherever the evicted line has none.
     - Bench run test=overdraw; bank pipeline model
   * - DR2
     - high
     - An overdraw two or three cycles behind the eviction that completes a tile passed its slot check before the draining flag was set at t+4, so the drain sent the old quad and the overdraw was lost. A flush in flight did the same.
     - Completion is decided at t+2 from bypassed coverage and the draining flag is set then. An eviction that finds its slot draining waits. A flush drains slots only once the eviction pipeline is empty.
     - Bench run test=conflict (spacings of two and three cycles, and a flush with full overdraw lines); bank pipeline model
   * - DR3
     - medium
     - Reads at t+2 and writes at t+4 collided on the line port for evictions two cycles apart, and each drained slot cost a tag write, giving 0.33 to 0.44 evictions a cycle.
     - Reads at t+1 and writes at t+4. Drained slots are cleared through the valid flop. The FIFO and eviction queue hold a tile's four quads.
     - Bench run test=workload (bench_quads_per_kcycle at least 900); bench run test=merge for the eviction cadence, merged (at least 450 per 1,000 cycles) and full-tile (at least 320, see DR16)
   * - DR4
     - high
     - rst_n pulsed during an APB write cleared the core's handshake state while the pclk side waited for an acknowledge that never came.
     - The core half of the handshake is reset by presetn synchronized into clk and answers every request, with an error while the core is in reset.
     - Bench runs test=reset_core (short and long rst_n pulses during reads and writes, an access in the first cycle after) and test=reset_apb
   * - DR5
     - medium
     - A register write that waited for idle hung the bus, and a quad between the two words of a base write used a torn base.
     - Writes apply at once. The low base word is held until the high word is written.
     - Bench run test=apb
   * - DR6
     - high
     - Two gate levels on the rows against none at the ports put the mean clock arrival 43 to 56 ps after an ungated port register, beyond sign-off's bar, with the macros on a separate tree.
     - Exactly one gate level on every clk register, with always-enabled gates where every edge is needed. Macro clock pins hang on the register tree. Port registers arrive within 40 ps of the mean.
     - Clock tree run with the project's clock report at SS, TT and FF; sign-off's clocks check
   * - DR7
     - high
     - From the northeast pin to bank 4's macros the tree came to about 333 ps at SS with LVT cells and two gate levels, and 418 ps with RVT, against 350 ps.
     - One gate level and LVT or SLVT clock cells, about 280 ps at SS.
     - The same clock tree run and clock report
   * - DR8
     - medium
     - The plan gave 820 ps of logic, leaving out clock-to-output, setup, the unshared clock path and skew.
     - Budgets per endpoint: 640 ps between flops, 615 ps into a clock-gate enable, 520 ps after a macro output.
     - Placed timing at SS of the trial netlist, with the combine unit's worst paths in the run records
   * - DR9
     - medium
     - Registering the macro outputs at t+2 moved the write to t+5, six cycles against five.
     - The tag is compared on the raw macro output at t+2, the line is registered at t+2, merged at t+3 and written at t+4.
     - Assertion in the tile store that an uncontended eviction writes at t+4, checked in every bench run; placed timing of the t+2 path
   * - DR10
     - high
     - Resets are synchronous and the clock gates open on a bank, stage or write enable. A bank that holds rows and partial slots and sits idle has its gates closed, so a reset would leave its valid flops set and the next flush would send pixels from before the reset. The layer registers, gated by a write strobe that reset refuses, would never reset.
     - Already in the design: every gate that clocks reset registers has the synchronized reset in its enable or is always enabled, so a reset of one cycle reaches them. The plan now says so.
     - Bench run test=reset_core (one-cycle and long rst_n pulses on idle banks that hold rows and partial slots, layer registers read back, then a flush that must send nothing)
   * - DR11
     - high
     - An eviction that finds its slot draining returns to t+1. The plan gave replays no rank, so a newer eviction of the same line could issue first and leave the older colour in memory, or two replays could meet at t+1.
     - Already in the design: an eviction leaves the queue only when accepted at t+2, one eviction is between t+1 and t+2 at a time, and a replay stays at the queue head, so replays keep eviction order. The plan now says so. The bank pipeline model replays from its queue head and cancels the t+1 issue in the cycle of a replay.
     - Bench run test=conflict (evictions L, M, L' and N with L's slot draining, for a completion drain and a conflict drain, in every bank); bank pipeline model
   * - DR12
     - high
     - The copies of one quad go to different banks, but if the two lanes stalled apart, a copy of a later quad on the other lane could reach the same bank in the same cycle or pass an older copy of the same line.
     - Already in the design: both copies of an issue cycle share one lane queue entry and one lane register, which sends them together once both banks hold a credit. The plan now says so.
     - Bench run test=starve (one pixel with changing layer masks while banks are out of credits)
   * - DR13
     - high
     - A flush request still high when a reset of the clk domain ends could be read as a new edge or as one already seen. Under the second reading, which the block followed, a front end that holds flush_req until flush_done waits forever after a reset during a flush.
     - Fixed in the design: the edge detector resets armed, so the held request starts a new flush after the reset. It has nothing to send and ends with flush_done. The interface specification states it.
     - Bench run test=reset_core (rst_n pulsed during a flush with flush_req held high)
   * - DR14
     - medium
     - The plan named four swizzle modes but gave no mapping, so the RTL and the reference model could agree on one while the units that read the surfaces expect another.
     - Already specified in the interface specification as exact bit mappings. Worked addresses for each mode and the surface footprint rule were added.
     - Bench run test=layers (the worked addresses, written as constants in the bench, for all four modes)
   * - DR15
     - low
     - The plan opened with about 50,000 instances while its outline section, the README and the run records gave three different synthesized counts.
     - The plan gives one count, the frozen netlist of the closure run (72,989 cells and 24 macros), with the count by unit and its cause: the eviction queues and input FIFOs, whose entries shift on a pop, hold 45% of the cells. The estimate is replaced by the measurement.
     - Synthesis of the closure run; ``make synth-units`` for the count by unit
   * - DR16
     - medium
     - The plan claimed one eviction every two cycles for full and merged lines alike, and DR3 named the merge run as its cover, which measures merged evictions only. With whole tiles of full lines in one bank the tile store took 278 evictions per 1,000 cycles, because it held every eviction back while the drain read the line macros, although a full line reads only the tag macro. The bank pipeline model already issued an eviction whenever the macros it reads are free (its decision 10).
     - Fixed in the design: a full line issues beside the drain's second to fourth reads. The plan now gives the full-line cadence, bounded at 400 per 1,000 cycles by the drain's tag read, and its cause.
     - Bench run test=merge, full-tile phase (345 per 1,000 cycles, at least 320); assertions in the tile store that a full line issues without a line read and a partial line with one; the line macro model's read count in test=merge, which must stay still over 80 full-line evictions
   * - DR17
     - low
     - A scan shift leaves the queue pointers as shifted in: all zero, with several bits set, or out of step with the occupancy. Without a reset afterwards a zero write pointer never opens a slot again and a read pointer with several bits set merges slots into the head. Release 1.0's shifting queue recovered once it drained, but the credits, slot flags and link count keep shifted values in both releases, and the interface specification did not say that a reset must follow shift.
     - The interface specification (Test mode) now requires rst_n and presetn after shift and before functional operation. The queue pointers also return to slot 0 whenever no slot is held, so a shifted pointer state clears once the queue drains, as the shifting queue's did.
     - Queue unit bench, shifted-state phase (random pointers and occupancy, then rst_n, then checked traffic); the module's assertions a_slots_one_hot and a_slots_follow_occupancy, which fire on every such state in RTL simulation. The queue unit bench also leaves every other scan phase without a reset: it pops the random shifted state empty, checks that both pointers are back at slot 0, and resumes checked traffic; it fails on a copy whose pointers never return (``no_clear.patch``). A push on the edge of the last pop is not part of that phase
   * - DR18
     - low
     - The plan's rule that an empty queue's head data keeps the last entry that left did not hold across a reset: a push in the reset cycle still loads the head, in 1.0 as in the new queue, so the head then holds data that never was an entry.
     - The plan's rule now says that head data has no meaning while head_valid is low, and describes what each form of the queue holds then. No consumer acts on head data while head_valid is low (DR20).
     - Queue unit bench (head compared while valid, resets with push and pop active); port trace of every bench run against release 1.0's queue
   * - DR19
     - low
     - After the change the plan contradicted itself: its cell count still said that the queue entries shift and that every stored bit has its own select, the RTL freeze did not list the change, and register and scan figures were those of release 1.0, without the 144 pointer registers that the change adds.
     - The plan's Cell count, RTL freeze and Queue storage sections and the integration notes give the figures of release 1.1's runs and the reason for the change.
     - Synthesis of release 1.1's closure run and ``make synth-units``
   * - DR20
     - low
     - The plan said that no consumer reads the queue head while head_valid is low. The combine rows load a free row's line and slot from the input FIFO's head in reset cycles and on a flush eviction, and with the select form that value stays unknown after power-up until all four slots have been written.
     - By reading and in four-state simulation the value reaches nothing: a free row is masked by its busy flag and never chosen. The plan now states where the value goes and why it is harmless.
     - Port trace of every bench run against release 1.0's queue; four-state bench runs (``make bench-4state``)
   * - DR21
     - medium
     - The plan claimed room for the input FIFO's select from release 1.0's margin alone. In the synthesis estimate the FIFO's read pointer, driving the select of all 174 bits, gave the four worst paths, and in the first layout it gave the worst path of the flow's timer (+25.6 ps at SS).
     - The layout was read before the form was kept. Pointer copies for groups of bits were tried and removed (0.5 mW, no better sign-off slack). In release 1.1's first two closure runs the FIFO's read pointer still started the worst path, at +36.2 ps at SS against release 1.0's +50.0 ps. In the release run its paths have +111.1 ps by the flow's timer and the worst path lies elsewhere (+80.1 ps), a placement result. A head register would fix the path for about 1,200 cells, which the cell goal of 62,000 does not leave, so the select stays and the plan states the trade.
     - Sign-off slack of release 1.1's closure runs; run record "Queue storage written in place"
   * - DR22
     - low
     - No test observed the macro clock edges, so a gate that stays open, or a return to one gate for the three macros, would have passed every bench run and every functional check, and the power saving would have been lost unseen.
     - ``make macro-clocks`` binds a counter into both macro models, runs every bench run and requires every macro clock edge to carry an access. ``make macro-clocks-fault`` opens both gates on either enable and must find edges without an access. Macro clocking during scan shift, where both gates are open, has no test.
     - ``make macro-clocks`` and ``make macro-clocks-fault`` in CI (263,520 edges with an access on both copies, 63,477 without on the shared gate)
   * - DR23
     - low
     - The tile store's comment said that a macro is clocked only in a cycle that accesses it, which does not hold during scan shift, where test_en opens both gates. The gates' enables are each a part of the former enable, so no enable path grows, but the clock tree now holds 16 macro-only gates in place of 8, each with its own drive buffer.
     - The comment now excludes scan shift. Timing of the new gates' enables and of the macro inputs is taken from the closure run of the changed design.
     - Sign-off slack and electrical checks of release 1.1's closure run after the change
   * - S1
     - high
     - The port trace built its reference from the current RTL with only release 1.0's queue swapped in, so a change outside the queue that delays a port by one cycle would be in both traces and pass.
     - The reference is the whole RTL of release 1.1 (commit 5e48217), read from the repository's history at build time. The trace fails with a message where that commit is missing, as in a shallow clone. A copy with ``flush_done`` one register stage late must fail the comparison on that port.
     - ``make port-trace`` and ``make port-trace-flush-fault`` in CI; run record "Port trace against release 1.1"
   * - S2
     - high
     - At 1.2 GHz the block's static drop rises with its power and takes the share of the supply that the integration notes leave the parent (release 1.1's database measured 2.68% on VDD at 833 ps).
     - The 1.2 GHz configuration bounds the worst rail at 2.67% and ``make ir-share`` holds VDD to 2.67% and VSS to 1.99%. M8, which carries no signals, has straps every 5.4 um in place of 10.8 um. The bump map and the M9 straps are unchanged.
     - The 1.2 GHz configuration's IR check and ``make ir-share`` in ``make signoff``; run record "Static drop at the 1.2 GHz grade"
   * - S3
     - medium
     - The locked SRAM power for IR analysis (1.2 and 0.8 mW) is the 943 ps figure, so power and drop would read low at 833 ps.
     - The 1.2 GHz limits hold 1.36 and 0.91 mW, and that configuration's power runs the stereo workload with the core clock at 833 ps.
     - The 1.2 GHz configuration's power and IR checks
   * - S4
     - medium
     - Release 1.1's layouts of one RTL varied by up to 70 ps of setup, so a 30 ps lever could seem to work or fail on placement noise alone.
     - Implementing at 833 ps was judged on three placement seeds, two of them timed by the sign-off command, before it was kept.
     - Run record "Layout trials at 833 ps"
   * - S5
     - low
     - With the 1.2 GHz limits in the locked files, a rebuild of release 1.0 or 1.1 beside them fails the lock check.
     - The README's rebuild steps for those releases build them in a clone away from the locked files.
     - README, Releases
   * - H1
     - high
     - Every hold repair worked to 5 ps, so an endpoint that the flow read between +5.0 and +6.3 ps was never repaired, while release 1.2's flow read +5.7 ps where sign-off read +3.8 ps at a line macro's address input. The +6.3 ps target could not be met so.
     - Each margin is the +6.3 ps target plus the largest amount by which sign-off read that class of endpoint tighter than the flow, rounded up to 0.5 ps: 11.5 ps for registers and clock gates (set by the scan inputs), 10.5 ps for macro inputs. The pclk to clk crossing keeps its 20 ps. The differences are measured again on the release 1.3 database.
     - ``make hold-difference`` on release 1.2's and release 1.3's final databases; sign-off goals ``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns`` at least 0.0063 in both configurations; run records "Hold repair padding and the sign-off hold difference" and "Hold repair (release 1.3)"
   * - H2
     - high
     - An earlier macro clock helps the macro read paths but costs the macro input paths and the macro gate enables, and an offset of more than about 39 ps at FF or 58 ps at SS breaks the skew bar. Hanging a macro on an ungated net would bring back the macro clock power that release 1.1's split gates removed.
     - The offset, designed at 35 ps at SS, is sized from the macro inputs' and gate enables' setup at SS and 833 ps without their hold buffers (158 and 110 ps on release 1.2's database) and from the hold that the macro data inputs need at FF, and bounded by skew: a trial aiming at 45 ps read 77.5 ps at SS. It is built by moving the tag and line gates with their drive buffers up the tree, to the first tap at or ahead of the target, with pads ahead of the drive buffers. The macros keep their own gates.
     - ``make macro-clocks``; sign-off clocks check (skew at SS, TT and FF) and ``make clock-report``; ``scripts/macro_paths.tcl``; run record "Hold repair (release 1.3)"
   * - H3
     - medium
     - A buffer put in by hand on a hold endpoint also delays the endpoint's longest path (about 42 ps at SS for HB1xp67), and clock gate enables at +8.2 ps and queue flags at +19.4 ps at 833 ps already carried hold buffers.
     - A hand buffer goes on the pin of the short path nearest the endpoint that keeps 20 ps of functional setup at SS after 50 ps of buffer delay; an endpoint without one is left to the repair, which keeps 20 ps of setup (``-setup_margin``). Setup is timed after every hold step and printed in the stage logs.
     - Stage logs of the clock tree, global routing and ECO stages; sign-off goal ``setup_slack_func_SS_ns`` at least 0.020 in the 1.2 GHz configuration
   * - H4
     - medium
     - Restitching after the clock tree stage would leave that stage's hold buffers (7,414 in release 1.2) on dead links, and rerunning the stitch script would rewire SE straight to the scan_en port, undoing its buffer tree, and stop at the scan_out gates.
     - The restitch (``flow/scan_restitch.tcl``) runs inside the clock tree stage after the tree and before its first hold repair, orders the flops by a walk down the tree with the flops under one parent buffer together, and rewires only SI pins and the scan_out gates' data inputs. Buffers left driving nothing are removed.
     - ``make check-chains-cts`` on the clock tree stage's netlist
   * - H5
     - medium
     - The hold buffer count matched instance names only, so a hold buffer under another name escaped it, and the final netlist check did not require every flop on a chain, so fewer stitched flops would have cut scan buffers.
     - The count takes every HB cell and every buffer added after placement, off the clock nets, that feeds only scan, macro or crossing endpoints, and ``make hold-buffers`` bounds the final database at 4,000. ``make check-chains`` traces every chain from its scan_out port on the final netlist and needs all 29,559 flops on the 32 chains.
     - ``make hold-buffers`` and ``make hold-buffers-fault`` (a buffer renamed u_spare_17 is counted); ``make check-chains`` and ``make check-chains-fault`` (a netlist with one flop left off fails); ``make check-chains-cases`` in CI
   * - E1
     - high
     - Both stitch scripts take every SDFH cell and stop on a flop whose clock comes from a tie cell, the placement stage's constraint check treats an unclocked register pin as a fault, and the floorplan check requires every flop stitched, so spare flops stop the flow at placement.
     - Every spare is named ``spare_``. The stitch and restitch, the placement stage's constraint check, the floorplan check and the chain check skip exactly that prefix and count it (90 spare flops), and still fail on any other unclocked or unstitched flop, and on a spare flop that is on a chain or clocked.
     - ``make check-unclocked-fault`` (a design flop clocked from a spare tie fails the placement check on that pin alone); ``make check-floorplan-fault``; ``make check-chains-cases`` in CI and ``make check-chains-fault`` (a spare on a chain, a spare clocked, a design flop unclocked or off the chains fail)
   * - E2
     - medium
     - The locked reference model fixes the ID at 0x524F5001 and the bench fails on any other ID read, so the next release's revision and register change would fail the locked bench.
     - Belongs to the metal-only release that makes that change: the testbench lock is lifted for it with every test kept, and renewed from its testbench after its release. Releases 1.4 and 1.5 keep the ID and the locked bench unchanged.
     - Not covered in releases 1.4 and 1.5; the sign-off lock check and every bench run pass on the unchanged ID
   * - E3
     - high
     - Synthesis is flat and keeps a kit cell that the RTL places only while the cell is held or no setting rebuilds the RTL's own cells. An unheld revision wrapper can then be folded into the read multiplexer and leave no tie cell to re-code.
     - The synthesis script holds the eight revision tie cells. The synthesized netlist must hold exactly eight tie cells under the wrapper, each of the value of its bit of the ID (0x01) and each driving a net with a cell load that reaches the read data register of that bit.
     - ``make check-revision`` on the synthesized netlist; ``make check-revision-fault`` (a synthesis run without the hold and with the RTL's cells rebuilt, an open tie output, a wrong tie value and a cut netlist fail)
   * - E4
     - medium
     - Chains 28 and 29 hold 951 flops and the chain check allows one flop of imbalance, so a used spare flop added to either fails it, and any added flop flips its chain's scan_out polarity, since SDFH shifts through QN.
     - A used spare flop joins a 950-flop chain beside its logic (chain 27 for the register block), clocked from the nearest leaf net of its registers, and the change updates the chain listing, the chain check's flop count and the chain's scan_out polarity. The integration notes give the rules.
     - Integration notes, section ECO resources; ``make check-chains`` on the changed netlist, to be run by that change
   * - E5
     - high
     - Release 1.3 had 0.2 mW under the 78.1 mW goal and 27 ps over the +20 ps floor at 833 ps, placement changes had moved them by up to 0.3 mW and 25 ps, and legalizing about 680 spares into placed regions is a larger change.
     - The islands are fixed cells placed by the floorplan stage, so global placement works around them, and they were judged on two placements and two placement settings before closing: 77.790 and 78.115 mW, +40.3 and +35.5 ps at seed 1 and seed 2 with HB cells barred at placement. The release keeps seed 1.
     - Run record Release 1.4 trials (trials A to D); sign-off goals ``power_mw`` at most 78.1 and ``setup_slack_func_SS_ns`` at least 0.020 in the release run; ``make check-spares`` (no spare moved or resized)
