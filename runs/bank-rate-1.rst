A bank's rate under back-to-back misses
========================================

The specification has each bank complete one op every two cycles, issuing a pair of ops every
four cycles. Offered a ReadShared for a new line in every cycle, all to one bank, release 3.0
accepted 0.365 requests a cycle: ``req_ready`` repeated high, high, low, low, low. The bench had
no run that loads one bank alone, so the full-load workload (0.9943 over eight banks) never showed
it.

Cause
-----

A bank holds two grant and two snoop credits, one for each entry that it has in the grant and
snoop outputs. With a pair issued every four cycles, a credit must be usable again four cycles
after the op that took it. The loops were longer:

===== ======================================== ========================================
Cycle Grant credit (release 3.0)               Snoop credit (release 3.0)
===== ======================================== ========================================
t     the op issues with a grant credit        the op issues with a snoop credit
t+2   UPD                                      UPD
t+3   grant in the bank's result register;     snoop in the bank's result register;
      it wins, the credit is registered        the snoop output stores it
t+4   the bank counts the credit               the snoop enters the output register,
                                               the credit is registered
t+5   the credit can serve an issue            the bank counts the credit
t+6                                            the credit can serve an issue
===== ======================================== ========================================

So ops issued at t, t+1, t+5 and t+6, a pair every five cycles, and a bank whose ops all snoop
issued a pair every six.

Fix
---

Commit e903556 returns each credit in the cycle in which its grant or snoop is taken into the
output register, and the bank counts it at that edge. The snoop output offers a new snoop at once
when its bank has nothing stored, as the grant output already did. Both loops then close in four
cycles: issue at t, taken at t+3, usable at t+4. The bank's results gate, whose enable cannot wait
for a credit that arrives late in the cycle, stays open while either count is short.

The first layout of that RTL missed setup at SS by 9.6 ps after the ECO round, on ``snp_ready``
through the snoop output's arbitration into the write enables of its entries and into the banks'
credit adders. Commit 7263819 writes a new snoop's word into the free slot on every arrival, works
out the counts for a held and a free output register so that ``snp_ready`` only selects, and
lets the returning credit select between a bank's count and the count plus one. The next layout
met setup with +15.0 ps at SS after the ECO round.

Runs
----

The bench run ``bank_rate`` offers a ReadShared for a new line in every cycle to bank 3 from any
core, at a random set and tag, with snoops answered within four cycles, measures 3,000 cycles over
all sets and then 3,000 over four sets, where nearly every miss evicts and snoops, and fails below
0.49 requests a cycle in either window (``make bank-rate``).

=========================================== ================ ================
Run, seed 1                                 Release 3.0 RTL  Commit 7263819
=========================================== ================ ================
``bank_rate``, bank 3, all sets             0.3650           0.5000
``bank_rate``, bank 2, all sets             0.3627           0.5000
``bank_rate``, bank 3, four sets            0.3333           0.5000
``workload``, eight banks                   0.9943           0.9990
=========================================== ================ ================

The four-set figure of the release 3.0 RTL was taken with an earlier form of the run (commit
c5eec95), which drew from four sets from its start. The present run stops at its first window on
that RTL.

At four banks the bench's reference model assigns banks by the four-bit fold, while the RTL and
the interface fold two-bit groups, so the bench fails there on its own before any rate is judged.
With a copy of the model that folds two-bit groups, outside the repository, the rate run gave
0.3683 before and 0.5000 after the fix at four banks, and the workload 0.9607 after it. The
reference model is locked with the release 2.1 bench and was not changed.

Not run: every other bench run at four banks.
