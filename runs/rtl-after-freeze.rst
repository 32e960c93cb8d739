RTL changes after the freeze
============================

The RTL was frozen at commit 913edf0. Every later change is listed here with the report, review or
test that asked for it. Each change was reviewed by reading, as the plan was (cases R3, R4 and R5
in the design review), and then taken through synthesis, the layout flow and the measurement
scripts before it was committed. The units changed for release 1.1 are proved equal to their
released versions at every output (``make released-equiv``).

=============================================== ============================================ =====================
Change                                          Reason                                       Record
=============================================== ============================================ =====================
hazard register behind its own gate, enabled    quarter-load power at 39.7% against 40%,     power-2, gating-1 to
by an op in CMP, below the bank pipeline gate   with the hazard flops 20% of full-load       gating-3
                                                power on every edge of the bank gate
set-valid vector behind its own gate, enabled   the 2,048 set-valid flops took every edge    power-2, gating-1
by a mark or reset                              of the bank gate for one write per op
results, credits, valid bits and mark on a      the bank gate stayed open about five cycles  power-2, gating-2
gate of their own; the pipeline gate open from  per op, two of them for results and credits
push to UPD and for a held snoop register
victim buffer entry state behind its own gate   flops left directly on the pipeline gate     power-2, gating-3
                                                were padded late by the tree builder (skew
                                                69.3 ps against 60 ps on gating-2)
intake input word behind its own gate           its enable comes late from the port, so the  power-2, gating-3
                                                word took every edge of the intake gate
gates for the snoop response tracker and the    22 flops outside the synchronizers ran on a  power-2, gating-1
APB registers                                   free clock
CTRL[2] PAT_INJECT, inverted pattern parity at  pattern parity detection and its counter     interface, Parity
the SRAM's write data                           could not be exercised on silicon, as tag
                                                parity can with PAR_INJECT
SRAM chip enables held low while the bank's     from a drawn power-up state a bank read and  power-3
reset is asserted                               wrote its SRAMs at the first edge of reset,
                                                outside any lookup or write-back (SRAM
                                                enable check on a two-state random start)
a gate for each counter half and for the bank  synthesis gives no gate to a register whose  power-3, csr-1, int-2
event registers, below the counter unit gate    enable holds the core reset, so every
                                                counter took each edge of the unit's gate
a root gate for the intake's wide registers,    the intake gate stays open four cycles per   power-3, intake-2
open on an accepted request, a push or a move   request, and its tree reached the wide
                                                registers spread over 80 um
the grant output's gate opens only for a        the cycle after each grant opened the whole  power-3, intake-2
grant; the grant valid and credits clear on a   unit to clear nine flops
small gate of their own
=============================================== ============================================ =====================

The pattern injection is a decision of the specification, for testing every protected array on
silicon. The testbench also makes pattern parity errors through its SRAM model, which needs no
design change.
