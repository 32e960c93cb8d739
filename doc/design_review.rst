Design review
=============

The plan was reviewed twice before design work by reading alone. Each finding below is a case that
the plan of the time got wrong, worked through to its failure. The first review covered ordinary
operation (OP), limits and mode changes (LIM) and budgets (BUD). The second review (R2) covered the
plan after those fixes. After the RTL freeze, the change of the clock-gating structure for
quarter-load power was reviewed twice in the same way (R3 on its first version, R4 on the version
that was built), and the gates added for release 1.1 once more (R5), before they were integrated.
Release 1.2's change plan, with a provisional RTL patch, was reviewed once (R6) before the patch was
made final. The two timing changes of the 1.4 GHz grade, which take the configuration bundle into an
op at CMP and the victim buffer's entry state off the fill decision, were reviewed once (R7) after
they were committed. Release 2.1's function change, DirtyShared counted as Dirty and ID revision 2,
and its metal-only netlist change were reviewed once (R8) with the patched testbench. Release 3.0's
compact floorplan, two tiers of macro columns around four logic channels, was reviewed once (R9)
from the requirements and the plan alone. The review ran beside the first trial placements and one
trial route of the plan (runs compact-1 and compact-2), whose results it did not see, and its
fixes went into the layout of record. The fixes are
part of the specification and the interface. Runs are those of the testbench top ``sf_slice_tb``
(``+test=NAME``) or are recorded in ``runs/``. Release 1.2's tests, named ``test patch: NAME``
below, are parts of the patched bench's ``migratory`` run, which the sign-off command runs, and each
can also be started alone as ``+test=NAME``. Model runs are ``make model`` and ``make
model-faults``.

====== ======== ============================================== ============================================== =============================================
Case   Severity Failing case                                   Fix                                            Covered by
====== ======== ============================================== ============================================== =============================================
OP-1   serious  A demotion reads no sharer word, and the next  Every hazard word has a valid bit, set only    ``same_set``; pipeline model
                same-set op took the whole hazard entry,       for the words that the first op read or        (``WORD_VALID_BITS``);
                writing a stale sharer word of another set     wrote. Other words come from the second op's   ``pipeline_word_valid.txt``
                over all eight vectors.                        own read.
OP-2   serious  A miss back-invalidates V, held Modified by A. Per-bank victim buffer of 8 entries. A         ``backpressure``; message model
                With ``snp_ready`` low, B's ReadShared of V    request for a pending line gets Retry.         (``RETRY_PENDING``);
                misses and is granted Exclusive from memory                                                   ``message_pending_retry.txt``
                while A still holds V dirty.
OP-3   serious  C and B read X back to back. The SnpShared to  Grants and snoops are unordered, and a core    ``random`` (core model delays grants and
                C overtakes C's grant, C answers NoCopy and    holds a snoop to a line with a request         snoops independently); message model
                then installs X Exclusive while B shares it.   outstanding until the grant arrives.           (``HOLD_SNOOPS``); ``message_held_snoop.txt``
OP-4   serious  Only snoops caused by predicted reads were     Every snoop to a MigratoryExclusive holder is  ``migratory``
                tracked, so a producer-consumer line stayed    tracked. A Clean or NoCopy answer demotes.
                predicted after clean answers.
OP-5   serious  Once prediction runs no CleanUnique arrives,   A Dirty answer to a tracked snoop promotes by  ``migratory`` (threshold 2, dirty rounds,
                so one clean answer switched prediction off.   a pattern op, saturating at 3.                 then one clean answer)
LIM-1  serious  Toggle handshakes lost the configuration       Four-phase handshakes cleared by each side's   ``core_reset``, ``apb_reset``
                after an even number of writes and a core      reset. The APB side resends the whole
                reset, and a counter read cut by the reset     configuration. Core-domain accesses during a
                never completed.                               core reset end with pslverr.
LIM-2  serious  Synchronous reset gave no edge to flops behind Each domain's reset is ORed into the enable    four-state reset check; ``core_reset``
                closed gates, and ``req_ready`` accepted a     of every gate that clocks a reset flop.
                transfer in the cycle in which ``rst_n`` fell. ``req_ready`` is ANDed with the
                                                               asynchronously asserted reset.
LIM-3  serious  After a core reset, an Evict to a cleared set  A set whose valid bit is clear reads as        ``core_reset``
                wrote only the pattern word and revived the    invalid, and its first write-back writes all
                old tag word as live entries.                  three words with correct parity.
LIM-4  serious  ``scan_en`` held at 1 in shift mode left shift ``scan_en`` is 0 in ``func`` only and free in  timing sign-off in shift mode; scan shift
                hold behind clock gates untimed.               ``shift``.                                     simulation
LIM-5  serious  Responses matched by the requester's           ``snp_txn_id`` is a snoop ID assigned by the   ``backpressure``, ``core_reset``
                ``txn_id``, which is reused after its grant,   slice. Responses with no live ID are dropped
                so a clean answer demoted the wrong line.      and counted.
BUD-1  serious  The UPD loop with a 28-bit compare inside it   The compare moves to CMP, UPD merges 8-bit     timing sign-off at SS; the bank timing run
                left 27 to 80 ps before skew.                  hit vectors, parity is incremental, and the
                                                               hazard register hangs below the bank's
                                                               pipeline gate (since R3 through a gate of its
                                                               own).
BUD-2  serious  An LVT tree with two gating levels reached     SLVT clock cells, an M7 trunk, second-level    the insertion-delay and skew script after
                about 427 ps at SS against 380 ps.             gates of at most about 60 flops.               clock tree synthesis
BUD-3  serious  The slab row needed 357 um of a 361 um core,   The area figure is 11,250 um2, and the spine   the floorplan script and the floorplan check
                and six or seven banks did not fit.            and channels follow the outline. A bank count
                                                               below eight needs a new macro arrangement.
BUD-4  minor    Entering the customer's macro power as         Each ``macro_mw`` is the customer's figure     the IR-drop run at 1.25 times full load
                ``macro_mw`` counted it twice.                 less the macro's own power in the full-load
                                                               run.
R2-1   serious  A read of a line held Exclusive or Modified    The grant is held until every response has     ``backpressure``, ``random``; message model
                was granted before the old holder answered,    arrived, and the line is pending meanwhile.    (``HOLD_GRANTS``);
                so two cores held it writable.                                                                ``message_held_grant.txt``
R2-2   serious  A back-invalidation waited for a core that     Requests never wait for snoop responses. A     ``backpressure``; message model (no
                held it for its own request, and that request  request for a pending line, or one that needs  deadlock, liveness);
                waited in the bank for the back-invalidation.  an entry when none is free, gets Retry.        ``message_held_snoop.txt``
R2-3   serious  A short core reset could pass unseen by the    The core holds CONFIG_NEEDED from reset until  ``core_reset`` (short reset, then an access
                APB side, so no configuration was resent and   a configuration bundle has arrived, and        in the first cycle after it)
                ``req_ready`` stayed low.                      ``req_ready`` stays low meanwhile.
R2-4   serious  The second op of a pair passed the issue       A request reserves a victim-buffer entry when  ``backpressure``; pipeline model
                check on the same free entry as the first and  it issues. Without one it gets Retry if it     (``RESERVE_AT_ISSUE``);
                overflowed the victim buffer.                  needs one.                                     ``pipeline_reservation.txt``
R2-5   serious  A demotion of a line that had left its way,    The hazard buffer keeps whether the way holds  ``same_set``; pipeline model
                paired with a lookup of that line, made the    the first op's tag after its update, and the   (``WAY_HOLDS_TAG``);
                lookup hit the way of another line.            merge sets the way only then.                  ``pipeline_way_holds_tag.txt``
R2-6   minor    The outcome of a tag parity error was not      Error grant, no SRAM write, sticky             ``apb`` (PAR_INJECT)
                defined.                                       STATUS.TAG_PARITY, counted in CNT_ERROR.
R3-1   minor    The plan's text still said that reset enters   The text gives the rule of the RTL (reset in   four-state reset check on RTL and netlist
                every gate, that a bank has one gate and that  the enable of every gate that clocks a reset
                no gate drives more than about 60 flops, all   flop), lists every gate with its clock and
                false after the change.                        enable, and names the gates with leaf buffers.
R3-2   minor    The pattern loop's write into the SRAM crosses The UPD loop budget has rows for the skew and  timing sign-off at SS; ``cts:`` lines of the
                from the hazard gate's branch to the SRAM's    the derate of the unshared clock (148 ps       tree step; run gating-3
                clock, with no row in the loop budget; at the  left), and the tree step hangs each SRAM
                tree step the worst hazard path kept 1.7 ps.   clock on the net nearest its bank's register
                                                               mean and reports the miss.
R4-1   serious  By the plan's stage delays, a hazard gate of   Measured instead of estimated: on the routed   insertion and skew script after the tree and
                484 flops below the bank gate needs a leaf     layout the latest sink arrives at 300 ps and   after routing; run gating-3
                level, which would put the hazard branch at    the skew is 51 ps. The stage table of the
                about 424 ps against 380 ps and the skew near  plan now gives the measured delays.
                105 ps.
R4-2   serious  With the SRAM clock at the mean of its bank's  The SRAM clock is placed against the bank's    timing sign-off at SS; run gating-3 (+28.3 ps
                registers, the hazard-to-pattern write path    register mean and measured; the routed layout  at SS after routing)
                was estimated to lose about 41 ps and miss     meets setup at SS with 28.3 ps to spare.
                setup at SS.
R4-3   minor    The gate table left out the entry-state and    Both gates are in the table, the results row   this document and the specification
                input-word gates and the valid bits on the     names the valid bits, and the reset rule is
                results gate, and two places still said that   stated once.
                reset enters every gate.
R4-4   minor    This document kept the old BUD-1 fix and had   BUD-1 and LIM-2 amended, R3 and R4 added.      this document
                no rows for the change.
R5-1   serious  Moving the tree builder's delay buffers below  Not integrated. The chain move was tried on    run chain-1 and the clock report of the
                their clock gates unbalanced the tree: on the  the release's RTL and on the integration, and  integration with it (76.4 ps, FAIL)
                integration insertion rose to 339.3 ps and     is recorded with its figures.
                skew to 76.4 ps against 60.
R5-2   serious  The move took the tree's own last buffer of    As R5-1.                                       run chain-1
                most gates (94 buffers on 88 gates), which
                then drove the gate's fanout from its old
                place.
R5-3   serious  With the move, the pattern write loop lost     As R5-1.                                       timing at SS; hold cells into SRAM inputs
                22 ps at SS and the SRAM clock step missed its                                                in the power groups
                tolerance on five SRAMs, so hold repair added
                about 1,300 buffers.
R5-4   minor    Each moved buffer's delay came off the time    As R5-1.                                       run chain-1
                that its gate's enable has.
R5-5   minor    Nothing recorded the chain move.               The record of the quarter-load work gives it   power-3
                                                               as a rejected attempt with its figures.
R5-6   serious  The testbench never takes a counter past       The changed counter unit is proved equal to    ``make released-equiv`` up to
                0xFFFF, so the carry into the high half and    the released one at every output and cycle,    release 1.1 (99139b4). The
                its new gate are not run.                      and a copy with the carry left out of the high counter lines are unchanged
                                                               gate's enable is refuted.                      since, by reading the diff
R5-7   minor    Every root gate added costs every load, and    The integration was measured with its clock    power-3 (route-6)
                the tree builder pads a short branch on the    report and three seeds a load, and the root
                root with buffers.                             gates were weighed against their savings.
R5-8   minor    The specification said that synthesis gates    The specification gives the exception and the  this document and the specification
                every register enable, and its gate table      new gates. The request counter's clock is
                lacked the new gates.                          chosen by a generate block.
R5-9   minor    The intake and grant changes were not run      Both units are proved equal to the released    ``make released-equiv``, ``make reset-x``,
                through equivalence, the reset check or scan   ones, and the integration runs the reset,      ``make scan-shift``, ``make equiv-synth``
                shift.                                         equivalence and scan checks.
R5-10  minor    A fault case of the power groups depends on    The fault cases were run again on the          ``make power-groups``
                the intake gate's fanout.                      integration and each failed as it should.
R5-11  minor    The SRAM enables now take the reset, the first The specification states it, and the SRAM      ``make sram-enables``
                asynchronous path into SRAM pins.              contents are undefined after a core reset.
R6-1   none     Worked through and right: a held grant across  None needed.                                   test patch cases; crossings and equiv checks
                a mask write, a mask change between the ops of
                a same-set pair, APB and core resets in a mask
                write, the first access after each reset,
                capture of the new flops, decode and ID,
                crossings, gate enables, the equivalence set-
                up, and the point where the mask enters.
R6-2   minor    A held ExclusiveMigratory grant can leave      The interface states that a held grant keeps   test patch: ``held_grant_across_mask_write``
                after a write that clears its core's mask bit  the code of its UPD cycle, which counted it.
                has completed, and it was counted before it
                left.
R6-4   minor    The bundle of a request's UPD cycle cannot be  The interface gives the bound at the ports:    reference model of the test patch
                seen at the ports, so a bench cannot tell      the new value after the write's pready, the
                which code a request near a mask write must    old one before its setup phase, either in
                get.                                           between, and one change-over per bank.
R6-6   minor    A write cut by an APB reset after its bundle   Stated in the interface.                       test patch: ``apb_reset_in_mask_write``
                was sent can reach the core and is used until
                the defaults arrive.
R6-10  minor    The plan said that the shift constraints time  Corrected in the plan.                         the plan
                chain 15's output from pclk. The func
                constraints do.
R6-11  minor    Giving 29 of chain 15's flops to the other     Each new flop goes to its place in the clock   scan shift on the ECO layout
                chains makes up to 45 long scan links.         order, and the chain boundaries move along it.
R6-13  minor    The 16 new paths from config_hold to           Counted, and the ECO's repair runs in shift at timing sign-off of sf_slice_eco1, shift
                cfg_mig_mask need hold delay in shift, which   SS and FF.
                the estimate left out.
R6-14  minor    The plan's slack of 110.7 ps was in no record, The figure is recorded (eco-0), and the        timing sign-off of sf_slice_eco1 at SS
                and the select costs 80 to 100 ps, which       patched netlist is timed before detailed
                leaves 10 to 30 ps.                            routing.
R6-15  minor    An AND-OR with the one-hot requester differs   The select is indexed by the requester.        equivalence of the patched synthesis
                from release 1.1 at mask 0xFFFF in states that
                cannot be reached, so no plain proof ties the
                two.
R6-16  minor    The estimate of 190 cells left out buffers of  The estimate is 350 cells and the goal 700.    goals of sf_slice_eco1
                the 16 mask nets, shift hold delay, scan links
                and inverters. The recount gives 350 to 430.
R6-18  minor    With MIG_MASK at reset the block does not      The specification and the interface except     test patch: ``decode``
                behave as release 1.1 except the ID read,      0x034.
                since 1.1 fails an access to 0x034.
R6-19  minor    Several interface sentences named only CTRL    MIG_MASK is named in each.                     the interface
                and THRESHOLD.
R6-23  minor    The frozen table's except list was empty, and  The list is written from the ECO's first run,  frozen check of sf_slice_eco1
                its reason left out the scan links that the    and the reason names the links.
                re-stitch changes.
R6-24  minor    Cut points chosen by random simulation can     The patched database is proved equal to the    ECO equivalence before placement
                match a rarely active net, and the step's own  new synthesis before placement.
                check is simulation again.
R6-25  minor    The plan's verification left out the project's make signoff runs them on both layouts.        make signoff
                own scripts on the ECO layout.
R6-28  minor    The working tree renamed the base flow's eco   Undone. The ECO's targets are ``eco-*``, and   the README
                target, which the README names.                ``make eco`` adds the ECO to that target.
R7-1   none     Worked through and right: a bundle that        None needed.                                   ``migratory`` (``mask_in_traffic``); reading
                arrives at the edge between an op's CMP and                                                   for THRESHOLD, PAR_INJECT and PAT_INJECT,
                UPD cycles. At that edge the op takes MIG_EN                                                  which the testbench changes only without
                and MIG_MASK[core] as one bit, together with                                                  traffic
                THRESHOLD, PAR_INJECT and PAT_INJECT, so it
                decides, sets tag parity and updates its
                pattern fields with the old bundle. The bank's
                next op uses the new one. A pattern op takes
                THRESHOLD in the same way.
R7-2   none     Worked through and right: the two ops of a     None needed.                                   ``migratory`` (``mask_change_within_pair``,
                same-set pair on either side of a bundle. The                                                 which fails if no pair is split);
                first can use the old bundle and the second                                                   ``same_set``
                the new one, never the reverse, because a
                bank's CMP cycles follow its issue order. The
                second op takes the first op's words from the
                hazard buffer as the first op's bundle made
                them, with the tag parity that PAR_INJECT
                flipped and the pattern word's true parity.
R7-3   none     Worked through and right: a held grant and a   None needed.                                   ``migratory``
                Retry sent again. The code and the                                                            (``held_grant_across_mask_write``)
                CNT_MIGRATORY event are made in UPD from the
                bundle of the CMP cycle, and the code is
                stored in the victim-buffer entry, so no later
                bundle changes either. A request answered with
                Retry is decided again in its new CMP cycle.
R7-4   none     Worked through and right: release 1.2's bounds None needed.                                   ``migratory`` (``mask_in_traffic``, with clk
                at the ports. The core takes a bundle at least                                                stopped during a write)
                one pclk cycle (10 ns) before the write's
                apb_pready rises, and a request reaches CMP no
                earlier than the second cycle after its
                acceptance, so a request accepted after
                apb_pready uses the new bundle. One granted
                before the write's setup phase was decided
                before the bundle was sent.
R7-5   none     Worked through and right: the locked reference None needed. The testbench is unchanged.       the testbench's twelve runs at 714.2 ps
                model still speaks of the UPD cycle, and its                                                  (``signoff run --only bench``), all passing
                window for a request's bundle opens at
                acceptance + 3, one cycle after an uncontended
                request's CMP cycle. It counts a bundle as
                surely taken only two cycles after the write
                completes, at least 14 clk cycles after the
                core took it, so it still admits the old
                bundle wherever the RTL can use it.
R7-6   none     Worked through and right: a core reset in      None needed.                                   ``core_reset``; ``migratory``
                mid-flight. upd_valid clears at the first edge                                                (``core_reset_in_mask_write``,
                of reset, so a bundle already taken into UPD                                                  ``apb_reset_in_mask_write``)
                is never used. After the release no op issues
                before the resent bundle has arrived, because
                req_ready is low and the victim buffers are
                empty. An APB reset sends its defaults as an
                ordinary bundle.
R7-7   none     Worked through and right: the 40 new flops     None needed.                                   ``idle``; ``make scan-shift``, ``make
                (five a bank) load only with an op in CMP,                                                    reset-x`` and the gated-flop count on the
                below the bank pipeline gate like the other                                                   next layout, not run in this review
                UPD registers, and synthesis puts them behind
                an inferred gate. They are clocked only per op
                and their inputs are static, so idle power is
                unchanged. scan_en forces their gates on in
                shift, where they join the chains like any
                flop. They have no reset and reach no control
                output while upd_valid is low.
R7-8   minor    The interface said that a request uses the     The interface's two rows on bundles and its    the interface; ``migratory``
                bundle of its UPD cycle. Since the change, a   MIG_MASK sentence give the CMP cycle. The
                bundle that arrives at an op's UPD edge is     bounds at the ports are release 1.2's. R6-2
                first used by the bank's next op, and a Retry  and R6-4 describe release 1.2, which read the
                sent again is decided with the bundle of its   bundle in UPD.
                new CMP cycle.
R7-9   minor    The specification still says, in its clocks    Both sentences give the CMP cycle since        reading
                section and among the points that the message  commit 89c30ce. The message model itself
                model settled, that a request uses the bundle  needs no change (R7-10).
                of its UPD cycle.
R7-10  none     Worked through and right: the protocol models. None needed. Both models were run again        ``make model`` (message 3,953,037 states,
                The message model draws the prediction afresh  unchanged.                                     pipeline 131,588, no error); ``make
                at each ReadShared's atomic directory step,                                                   model-faults`` (six counterexamples)
                which stands for a bundle read in any cycle.
                The pipeline model has no bundle, and its
                entry goes from free to reserved at issue, to
                live or free in UPD, and to free after its
                last response and release, as the RTL's entry
                still does. No stall or bypass changed.
R7-11  none     Worked through and right: a fill takes only a  None needed.                                   ``backpressure``, ``random``, ``quarter``,
                reserved entry, because a request that needs                                                  ``idle``; pipeline model
                an entry and holds none gets Retry. An op with                                                (``RESERVE_AT_ISSUE``)
                a reservation in UPD therefore opens the
                entry-state gate in exactly the cycles in
                which a fill or a return did. The gate's
                activity is unchanged, and the specification's
                gate table still names its cycles.
R7-12  none     Worked through and right: a fill in the same   None needed.                                   ``backpressure``, ``random``; ``migratory``
                cycle as a response, a count, a release or a                                                  (``tracked_entries.hex``)
                pattern op. A release and a pattern op issue
                only with no op in UPD, so neither meets a
                fill or a return. A response, or the count of
                the previous op's snoop, meets a fill only on
                another entry, because the filled entry is
                reserved and so neither valid nor counted.
R7-13  none     Worked through and right: an entry freed and   None needed.                                   ``backpressure`` (eight entries filled and
                claimed again back to back. Freeing clears                                                    reused), ``random``; no equivalence proof
                valid, done and dirty at one edge, and done                                                   against release 1.2's victim buffer
                and dirty are set only while the entry is
                valid, so a free entry holds them at 0 from
                reset on. The entry can be claimed in the next
                cycle and filled two cycles later, and its old
                count is never read, because the entry goes
                live only once its new count has loaded.
                op_promote now reads 0 for a freed entry, but
                only a pattern op uses it, and that op issues
                from a ready entry.
R7-14  none     Worked through and right: a surplus response   None needed for the ignore. R8-5 later adds    reading. ``backpressure`` and ``core_reset``
                right behind the last one due. It passes the   the count that it lacked.                      send responses to idle and dead IDs, but no
                tracker's check a cycle earlier and reaches                                                   case sends one right behind the last response
                the entry when done is 1 (grant held or op                                                    due.
                tracked) or valid is 0 (entry freed), so it is
                ignored either way. A freed entry is not live
                again for four cycles.
R7-15  none     Worked through and right: a core reset in      None needed.                                   ``core_reset``; ``make reset-x`` and ``make
                mid-flight and scan of the entry state. Each                                                  scan-shift`` on the next layout, not run in
                of the four register groups of an entry takes                                                 this review
                reset first, the gate's enable keeps reset,
                and upd_valid clears at the same edge, so no
                return follows the reset. The change adds and
                removes no flop.
R7-16  minor    The change takes the entry state off the fill, None in the RTL yet. If placed timing shows    timing sign-off at SS on the next layout;
                but each entry's line, grant and way words (55 these enables late, the words can load         quarter-load power if the words move
                flops) still load on it. Synthesis gives those whenever an op with a reservation is in UPD,
                words an inferred gate whose enable is the     because nothing reads them while the entry is
                entry's fill, so the late decision still       not valid. That clocks 55 flops on every
                reaches eight gate enables a bank.             returned reservation.
R8-1   none     Worked through and right: a DirtyShared answer None needed.                                   ``migratory`` (``dirty_shared_snoops.hex``,
                to each snoop opcode. The filter reads the                                                    every bank, counters read by value)
                code only where a victim buffer entry takes an
                answer, so a DirtyShared answer to SnpShared,
                SnpInvalid or SnpBackInv sets the entry's
                dirty flag as Dirty does, and the directory
                entry, which never reads the answer, is the
                same for every code.
R8-2   none     Worked through and right: a tracked and an     None needed.                                   ``migratory`` (``dirty_shared_snoops.hex``);
                untracked entry. Only a tracked entry issues a                                                ``replay`` (``dirty_shared_promotion.txt``)
                pattern op, so a DirtyShared answer to an
                untracked snoop (a back-invalidated victim, a
                held grant) changes no confidence and no
                counter.
R8-3   none     Worked through and right: codes 4'h4 to 4'hF.  None needed.                                   ``migratory`` (``response_codes_clean.hex``,
                The decode after the change is bit 1 set with                                                 codes 4'h4 and 4'hF); equivalence with the
                bits 2 and 3 clear, which 4'h2 and 4'h3 alone                                                 patched RTL
                meet, so every higher code still demotes.
R8-4   none     Worked through and right: a DirtyShared answer None needed.                                   ``core_reset``
                in the cycle in which ``rst_n`` falls. The                                                    (``dirty_shared_core_reset.hex``)
                response register drops every response while
                the core is in reset, and the entries are
                cleared, so the answer counts nowhere and the
                ID's next snoop is decided by its own answer.
R8-5   minor    A surplus answer in the cycle right after the  Fixed in commit 1c7598c. Each entry reports    ``migratory`` (``dirty_shared_surplus.hex``,
                last one due is ignored but not counted in     that one answer is still due, from its due     two cycles late); ``make surplus-count``
                CNT_DROPPED, which the interface asks for. The flops, and the tracker takes a response to the (``dirty_shared_surplus_next.hex``, passes,
                tracker checks liveness a cycle before the     entry that it is delivering the last answer to and fails on release 2.1's RTL)
                entry takes the last answer. Release 2.0 does  as not live, in the same cycle as before.
                the same, and R7-14 judged only that the
                answer is ignored. A surplus two or more
                cycles later is dropped and counted, and no
                surplus promotes.
R8-6   none     Worked through and right: the ID read. Bits 11 None needed.                                   ``apb`` (``id_revision.hex`` and every
                and 12 took the ID's ones from one select net.                                                register check); equivalence with the patched
                The ECO gives bit 12's term a constant high                                                   RTL
                and adds the select to bit 13 in a spare
                NAND2, so an ID read returns 0x0000285F and
                every other register read is unchanged. A
                write to ID changes nothing.
R8-7   minor    The change leaves two cells without a          None: a metal-only change cannot take cells    ``make eco-record``; structure check of
                function. Response code bit 0 now feeds only   out. Both are listed in the ECO record.        ``sf_slice_eco2``
                its scan neighbour, and the inverter that
                drove data_reg[13] has its output open. Both
                still load and toggle their inputs.
R8-8   none     Worked through and right: timing of the        None needed.                                   the ECO stage's reports (run eco-2); slack of
                touched nets. The decode's new input comes                                                    ``sf_slice_eco2``
                from the same register as its old one, and the
                ID's logic runs on ``pclk``. Setup and hold of
                every touched net close at SS and FF at 714.2
                ps.
R9-1   none     Worked through and right: the south edge. Its  None needed.                                   the floorplan check (pin sides, clock at
                174 pins (request 66, snoop response 17,                                                      middle, release pin positions); port budgets
                ``clk`` and ``rst_n``, grant 17, snoop 72) at                                                 in timing sign-off
                0.192 um on M5 span 33.2 um of the 347.3 um
                edge, from x 157.7 to 191.0 um, with ``clk``
                at 173.68 um against a die middle of 173.66
                um. They lie under the lower tier's tag
                columns 5 and 6, so every pin enters the south
                strip, which is 18.95 um (70 rows) tall below
                the halo. The port registers, about 172 flops,
                take 63 um2 of the 629 um2 under the pins.
R9-2   none     Worked through and right: the channels against None needed.                                   global route congestion report of the first
                the SRAM pins. A tag RAM has 523 signal pins,                                                 compact layout; the floorplan check (macro
                6.9 per um in its read and write bands (0.144                                                 orientation, bank channel)
                um pitch, every third M4 track), and a sharer
                RAM 267 and a pattern RAM 139, both 3.5 per um
                (0.288 um). One tier of a logic channel takes
                790 pins on its two faces and 139 pattern nets
                on M6, in 19.46 x 84.96 um. Every sharer pin
                lies on the M4 track of a tag pin, which the
                two reach from opposite sides. About 500 nets
                cross from the read band to the write band,
                against about 900 free tracks on M3, M5 and M7
                after the straps (405 M5 and 304 M7 tracks
                between the halos). In a routing channel
                (4.016 um, 83 M5 tracks) each pattern pin
                needs only a via stack to M6, which has 15.6
                tracks per um over the next column for 3.5
                nets per um. The bank logic (about 1,200 um2)
                fills its 1,653 um2 channel half to 73% before
                buffers and spares, so at the 0.72 density
                about 150 um2 of each bank goes to the middle
                channel or the south strip.
R9-3   none     Worked through and right: the request fan-out. None needed. The budget row still counts from  timing sign-off at SS (request fan-out to the
                The distribution register in the south strip   the spine (R9-11).                             banks, SRAM enables and address)
                (near x 174, y 10 um) lies 336 um from the
                address pins of the farthest tag RAMs (bank 1
                at x 36.4 um and bank 7 at x 311.0 um, both at
                y 208 um), inside the plan's 350 um. By the
                ASAP7 SS Liberty and the platform's layer RC,
                with the whole wire load on the driver, a
                buffered wire costs 34 ps per 100 um (BUFx12f
                SLVT on M7), 41 ps (BUFx12f LVT on M6) and 65
                to 75 ps (BUFx4 LVT on M6 or M5). Taken as one
                cycle, clock to output (66 ps), wire at 45 ps
                per 100 um (151 ps), the eight branches (25
                ps), the issue select (100 ps), SRAM setup
                with derate (55 ps), uncertainty (25 ps), skew
                (60 ps) and derate (25 ps) sum to 507 ps, 207
                ps under 714.2 ps, or 106 ps with BUFx4 on M5.
                The pipeline splits the distance between two
                stages (to RD, and from RD to the SRAM pins)
                as well.
R9-4   serious  The pattern RAMs' write pins no longer face    Each pattern write-data bit crosses the        the ``loop:`` lines of the placement step for
                their bank's channel. The specification's      columns behind one strong buffer at the        each bank; timing sign-off at SS and FF
                speed-grade table gives the loop's worst path  channel edge (BUFx4, 11 ps more for 39 um),    (pattern read-modify-write loop, UPD write
                as ending in a 62 ps hold cell at the pattern  and any hold delay stands ahead of that buffer data to the tag and sharer SRAMs)
                SRAM pin. The pins now face a routing channel  in the channel. The far banks' pattern RAMs
                that is all halo, so the nearest cell site is  take the upper slots (column 3 holds banks 2,
                22.7 um (banks 2 to 5) or 37.4 um (banks 0, 1, 0, 3 and 1 from the bottom), which makes the
                6 and 7) away, and the hold cell drives the    halves mirrors. The UPD loop budget gets a row
                crossing. At SS an HB1xp67 then takes 26 ps    for the crossing, and the placement step's
                more for 24 um and 45 ps more for 39 um,       loop report is read for every bank before
                against the 29 ps that the UPD loop budget     routing.
                leaves at 714.2 ps. The state bits of the same
                update go to the tag RAM across the channel,
                44.2 um (banks 2 to 5) or 58.9 um (banks 0, 1,
                6 and 7) from the pattern pins. Column 3 puts
                the far banks 0 and 1 in the lower slots,
                whose write bands lie 24 to 42 um below the
                tag's state bits (1 to 19 um in an upper
                slot), so bank 0's update spans 83 to 101 um
                between its pins against 51 to 78 um in
                releases 1.x and 2.x. Column 8 puts the far
                banks 6 and 7 in the upper slots, so the east
                half is not the mirror of the west that the
                plan states.
R9-5   none     Worked through and right: the clock tree. The  None needed. The clocking text still describes the insertion and skew script after the tree
                farthest sinks are the clock pins of tag RAMs  the spine (R9-11).                             and after routing, at SS and FF
                1 and 7 (x 36.4 and 311.0 um, y 212.8 um), 350
                um from the clock pin. A far bank's pipeline
                gate near (48, 170) um lies about 296 um from
                it, against about 303 um to bank 7's gate on
                the old outline. With no spine, the trunk runs
                along the south strip and up logic channels 1
                and 4, or on M7 over columns 5 and 6 into the
                middle channel, at the same Manhattan length.
                At 34 ps per 100 um (BUFx12f SLVT on M7 at SS)
                the trunk stays near the stage table's 93 ps,
                so the latest sink stays near 300 ps against
                380 ps. The trunk's wire RC (about 30 ps over
                300 um) does not scale with the corner, while
                buffer delay falls to 0.65 times at FF, so a
                near and a far sink balanced at SS part by
                about 10 ps at FF, as on the old outline.
R9-6   none     Worked through and right: the static drop. At  None needed. The parent's share on VSS falls   ``make ir-scaled`` and ``make ir-map`` on the
                1.25 times full load the slice draws 150.1 mW  from 1.58% to about 1.3% (R9-12).              first compact layout; the drop check of
                (134.1 mW in the macros), 214 mA at 0.7 V,                                                    sign-off
                with 11% more power per um2. The 50 um grid
                leaves 28 VDD and 24 VSS bumps on the die,
                against 35 each before, with the last VSS
                column at x 300 um and the last row of both at
                y 175 um. A sheet model of the M5 to M9 straps
                with the bumps as ideal feeds puts the worst
                VSS drop at the north-west and north-east
                corners of the upper tier (tag RAMs 1 and 7),
                10.5 and 9.8 mV, and VDD at 6.2 mV. The same
                model reads the old outline 11 to 14% below
                the integration notes' route-7 figures (9.92
                and 7.66 mV), which gives about 11.8 mV (1.7%)
                on VSS and 7.2 mV (1.0%) on VDD against 21 mV
                (3%), or 1.35% at full load against 2.4%.
R9-7   none     Worked through and right: spare-cell reach. A  None needed.                                   ``make spare-cells`` (the spare cell check at
                group takes 4.21 um of one row (1.14 um2), so                                                 40 um)
                1% of the 12,084 um2 of cells gives about 106
                groups over about 26,300 um2 of logic
                channels, middle channel and south strip, one
                for each 250 um2, at a pitch near 16 um. Each
                logic channel (19.46 um), the middle channel
                (19 um) and the south strip (18.95 um) holds a
                full line of grid points, so no cell lies more
                than about 11 um from a group, inside the 36
                um of the stage and the 40 um of the check.
R9-8   none     Worked through and right: tiers, halos, taps   None needed.                                   the floorplan check (taps, halo keep-out);
                and the west pins. The tiers start at 22.032                                                  detailed routing DRC
                and 129.024 um (459 and 2,688 M4 pitches) and
                the upper pattern slot 42.96 um higher (895
                pitches), so every SRAM pin centre sits on an
                M4 track. The 2 um placement halo covers the
                routing channels (4.016 um) and the
                back-to-back gaps (1.96 to 2.02 um) whole, and
                the power grid's 0.4 um above and below a
                macro still lets the core straps reach the
                south strip's top rail (C-2). A row in a logic
                channel is 19.46 um long with a tap at each
                end, so no cell lies more than 9.7 um from
                one. The west pins run from y 2.13 to 31.57
                um, and the top 38 (``apb_pwdata``,
                ``apb_pwrite``, ``apb_psel``, ``apb_pready``,
                ``apb_pslverr`` and two bits of
                ``apb_prdata``) lie beside tag RAM 0. They
                have a 4.5 ns budget, and the 3.1 um west of
                the macro holds 64 free M5 tracks down to the
                south strip besides M6 over the macro.
R9-9   minor    The tree step places each SRAM's clock buffer  The step puts each pattern RAM's buffer on a   ``cts:`` lines of the tree step; the
                at the clock pin and times it there, before    legal site in its own bank's channel, at the   insertion and skew script after routing
                detailed placement. A pattern RAM's pin faces  edge nearest the pin, before it measures.
                a routing channel that is all halo, so the
                buffer then moves at least 22.7 um, and for
                banks 0, 1 and 7 into the channel of the
                neighbouring pair. Its input net then runs
                about 68 um from its own bank's tree instead
                of 45 um, about 6 ps later by the step's own
                wire figure (0.002 ps per um2), after the
                second pass has measured it.
R9-10  minor    The requirements ask for 62% starting          The specification states that the die limit of reading; the floorplan check (utilization
                utilization, and the plan starts at 69.1%      release 3.0 takes the place of the 62%         69.1%)
                without saying what replaced that figure. At   starting utilization, and cites the customer's
                62% the 51,282 um2 of cells and macros need a  change that set it.
                core of 82,700 um2, more than the 75,500 um2
                die limit, so the two cannot both hold.
R9-11  minor    Parts of the specification still describe      The sentences are rewritten for the compact    reading; ``make ir-pictures`` on the first
                releases 1.x and 2.x. The units table puts the outline: the distribution register and the     compact layout
                distribution register in the spine, the        clock root in the south strip, the trunk along
                clocking section runs the clock north in the   the strip and up the logic channels, 224 ps in
                spine, the distribution budget counts from the the CMP budget and M6 for the crossing. The
                spine, and the CMP budget leaves about 340 ps, maps are replaced from the first compact
                its figure at 833.3 ps (224 ps at 714.2 ps).   layout.
                The pattern words cross the sharer column on
                M6 alone, because M5 and M7 run north and
                south and M4 lies under the macro obstruction.
                The drop maps are route-5's.
R9-12  minor    The integration notes still give release 2.1's The integration notes take the new outline,    reading; the floorplan check (release
                block: 366.498 x 228.960 um, release 1.2's pin pin table, bump points and drop share, and the outline, release pin positions)
                places (``req_valid`` at x 183.084 um), the    pin table names the run and commit that it was
                spine, 35 bumps a rail and a parent share of   written from.
                1.58% on VSS. The compact die is 347.328 x
                217.080 um, its south pins run from x 157.74
                to 190.96 um, it has 28 VDD and 24 VSS bumps,
                and about 1.3% is left to the parent on VSS.
                The floorplan check's pin table names no run
                or commit as its source.
R9-13  minor    The compact sign-off level holds full-load     The specification estimates the compact        full-load power of the first compact layout
                power, macros included, to 116.53 mW, the old  layout's power against the goal, with the      (the power goal of sign-off)
                outline's figure, with no margin, and the plan shorter trunk and global nets set against the
                gives no estimate against it. The pattern      crossings, and the first compact layout's
                crossings alone add about 5 fF to each of the  full-load run is recorded against it.
                1,024 pattern read and write nets, about 0.2
                mW at full load (0.0625 toggles a cycle, 0.7
                V, 1.4 GHz), about 2% of the standard-cell
                power.
====== ======== ============================================== ============================================== =============================================

The R9 rows give the review's fixes as proposed. What was built, and the run that covers each:

- R9-1, R9-2, R9-3, R9-5 to R9-8: the floorplan check, the global route and the routed layout of
  route-8 hold them (0 router violations, setup +26.6 ps at SS in signoff-10, insertion delay
  335.0 ps and skew 52.8 ps at SS in the final clock report, drop 1.17% and 1.49% at 1.25 times
  full load, spare cells within 33.9 um).
- R9-4: the far banks' pattern RAMs keep the lower slot of each tier, and the east column now
  mirrors the west. The proposed order, with the far banks in the upper slots, was placed once on
  the same netlist and came out worse (bank 7's loop -111.4 ps and -622 ps in all, against -97 ps
  mirrored). The tree now clocks the SRAMs at the early end of their bank's window, so the pattern
  write pins carry 138 delay cells in route-8 and no hold cell drives the crossing alone. Every
  bank's pattern loop closes in signoff-10.
- R9-9: the tree step hangs each SRAM only from tree nets within 100 um, and the final clock report
  measures every SRAM after routing (route-8). The spare stage now also covers each SRAM clock pin,
  where the tree step puts its buffer, after a clean build left one buffer 41.7 um from a group.
- R9-10: open. The specification states that the compact outline starts at 69.1% against the
  requirements' 62%, which the die limit does not allow.
- R9-11 and R9-12: the specification and the integration notes were rewritten for the compact
  outline (commits bab228c and 2e24656), and the drop maps are route-9's.
- R9-13: the power runs of compact-2 to compact-4, route-8 and route-9 are recorded. Route-8
  missed the power goal by 0.27%. Route-9, release 3.1, meets it with 115.54 mW (signoff-11), and
  the pending list no longer names it.
- Outside the review, the first clean build's structure check found ``srsp_data[0]`` unread. Since
  DirtyShared counts as Dirty, the code's low bit changes no action, and the folded RTL's synthesis
  keeps no logic on it. The port stays, for the interface, and the compact level lists it as an
  allowed unread input (commit 01f55c5). Release 2.1 kept the bit's register, feeding only its scan
  neighbour (R8-7).

The directed cases named in the last column are in ``tests/cases``, in the format that
``tests/cases/README.rst`` gives, and the ``replay`` run plays each of them on every bank. The
``backpressure`` run fills a bank's victim buffer with its eight entries and checks that the next
request that needs one is retried, but the exact pair of the R2-4 case (seven entries taken, then
two evicting misses in consecutive slots) is played only by the pipeline model and its replayed
case.

Closure findings
----------------

After the first whole sign-off, the block was read again as a production block, and once more for
release 1.1. Each finding is listed with its fix and the run that shows it.

====== ============================================== ============================================== ==========================
Case   Finding                                        Fix                                            Covered by
====== ============================================== ============================================== ==========================
C-1    The die followed the synthesized area, so      The core size of the freeze is a flow setting  the outline goal of the
       every netlist change moved the outline.        (364.338 x 226.800 um).                        sign-off run
C-2    VSS dropped 2.61% and VDD 1.26% at 1.25 times  The macro grid's halo is 0.4 um above and      ir-2; ``make ir-scaled``
       full load on equal grids. The halo kept the    below a macro, so the core straps reach the    and ``make ir-map``
       core straps off the top rail of the south      rail.
       strip, a VSS rail with 25 via stacks against
       68 on the VDD rail below it.
C-3    84 SRAM supply shapes had no via, because a    Same halo fix. ``make macro-straps`` counts    ir-2; ``make macro-straps``
       macro's halo reached over the next macro of    the unreached shapes per macro and fails on
       its stack.                                     any.
C-4    Quarter-load power had 0.3 points of margin;   The wide registers and the results of a bank   power-2 (gating-1 to
       a bank gate stayed open about five cycles per  have gates that open once per op or event,     gating-4)
       op, and its flops took each edge.              and the pipeline gate is open from push to
                                                      UPD (R3, R4). 1.0 point of margin is left.
C-5    Only the idle half of the SRAM enable target   A pin monitor and ``make sram-enables`` check  ``make sram-enables``
       was checked.                                   every enable against the ops of its bank in
                                                      four runs.
C-6    Two mutants survived, and pattern parity was   A same-set case for ``holds``, pattern errors  ``same_set``, ``apb``;
       never exercised.                               made through the SRAM model and PAT_INJECT,    ``make mutant-proof``
                                                      and a proof for the lost reset.
C-7    The power runs started unknown, and an         The runs start from a seeded two-state random  power-3; ``make
       unknown net counts no toggles (21,976 nets of  state, the reset synchronizers from their      check-targets``
       the quarter-load run).                         held reset, three seeds a load, and fail on
                                                      any unknown net.
C-8    From a drawn power-up state the first edge of  Each SRAM chip enable takes the bank's reset.  ``make sram-enables``
       reset read and wrote SRAMs.
C-9    The quarter-load ratio had 1.0 point of        Counter, event, intake word and grant pulse    power-3 (int-2)
       margin, and the aim was 37%.                   gates. The ratio is 38.2%; the aim lies below
                                                      the floor of the run that measures it.
C-10   The testbench's ``quarter`` run accepts one    The run offers each request four cycles after  ``quarter``; ``make
       request every three cycles, not every four.    the last acceptance, over a quarter of the     quarter-refusal``
                                                      workload's sets, and fails outside 0.24 to
                                                      0.26 requests a cycle.
====== ============================================== ============================================== ==========================
