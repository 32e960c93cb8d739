Specification
=============

The design
----------

``sf_slice`` is one slice of a cluster's snoop filter. It tracks which of the cluster's 16 cores
hold each line of its share of the address space, grants every core request, sends snoops and
back-invalidations, and learns migratory sharing, so that a read which will soon be followed by a
write is granted exclusive at once. A cluster's filter is 16 address-interleaved slices, and the
chip carries 64 slices. The slice is one level with its 24 SRAM macros placed flat, built in ASAP7
for a 1.4 GHz core clock (714.2 ps) at SS, 0.63 V, 100 C. The same layout also serves the chip's
1.2 GHz grade (833.3 ps), whose constraints and budgets are release 1.2's.

``NUM_BANKS`` is the sizing parameter. Eight banks are planned and 4 to 8 are accepted. It is set to
the value whose synthesized cell count lies nearest 80,000 cells, and trial synthesis gave 73,881
cells at 8 banks, so ``NUM_BANKS`` is 8. Each bank holds 256 sets of 8 ways, which covers 2,048
lines, and 8 banks cover 1 MB of 64-byte lines. The throughput target holds at eight banks. Fewer
banks are accepted for area and give less.

The ports, the request and grant formats, the directory rules and the registers are given in the
interface document, which is the reference for verification. This document gives the structure and
the plan behind it.

Release 1.1 is the layout of run route-6. Release 1.2 adds a per-core mask of migratory prediction
(MIG_MASK at 0x034) and a revision field in ID, and its layout was made from route-6's by an ECO.
With MIG_MASK at its reset value, release 1.2 behaves at every port as release 1.1 does, except
for the ID read and an access to 0x034, which release 1.1 answers as not mapped. Release 2.0 is a
new implementation for the 1.4 GHz grade. It has release 1.2's function in the RTL, with the ID
unchanged at 0x0000185F, two retimed paths (the migratory permission and the victim buffer's entry
state, below), and spare cells for later metal-only changes. Its outline, ports, pin placement and
pin order are release 1.2's, so the block drops into the chip's floorplan unchanged.

Release 2.1 is a metal-only stepping of release 2.0. A DirtyShared answer (4'h3) counts as Dirty,
and ID reads 0x0000285F (REVISION 2). Both changes are made on route-7's final layout with release
2.0's spare cells and the M1 to M3 and V1 to V2 masks, and every base layer, cell, pin and clock tree
cell stays where it is.

Addresses and banks
-------------------

The slice sees a 40-bit line address. Bits [3:0] select the slice and are the same for every
request that reaches it. Bits [11:4] index the set and bits [39:12] are the 28-bit tag. The bank
is a hash of bits [39:4]. It is the XOR of the twelve 3-bit groups for 8 banks and of the eighteen
2-bit groups for 4 banks. For 5 to 7 banks it is the XOR of the nine 4-bit groups modulo
``NUM_BANKS``. Because the tag holds every bit above the set index, any hash is allowed, and a
victim's full address is its tag, its set and the slice bits of the request that evicts it.

Units
-----

======================= ====================== ========================================================
Unit                    Module                 Function
======================= ====================== ========================================================
intake                  ``sf_intake``          input register, two-entry skid buffer, bank hash, credit
                                               check, distribution register
bank queue              ``sf_bank_queue``      per-bank FIFO of 4 requests
bank                    ``sf_bank``            slot rule, set-valid vector, RD, CMP and UPD stages
tag match               ``sf_tag_match``       tag parity and the 8-way compare
bank update             ``sf_bank_update``     directory decision, tag and sharer update, victim choice
migratory detector      ``sf_migratory``       pattern fields, pseudo-LRU and pattern parity
hazard buffer           ``sf_hazard``          the words of the op one cycle ahead, forwarded to a
                                               paired same-set op
victim buffer           ``sf_victim_buffer``   per bank, 8 lines with a snoop in flight
grant output            ``sf_grant_out``       2 entries per bank, round-robin arbiter, grant register
snoop output            ``sf_snoop_out``       2 entries per bank, round-robin arbiter, valid/ready
                                               output register
snoop tracker           ``sf_snoop_track``     response register, snoop ID decode, drop of dead IDs
registers               ``sf_csr``             APB slave, configuration and counter handshakes
wrappers                ``sf_sram_tag``,       SRAM macros, clock gate, synchronizers
                        ``sf_sram_sharer``,
                        ``sf_sram_pattern``,
                        ``sf_clock_gate``,
                        ``sf_sync``,
                        ``sf_reset_sync``
======================= ====================== ========================================================

Request path
------------

The intake registers a request on the edge that accepts it. Its bank is hashed from the registered
address, and the request moves from the skid buffer to the distribution register only
when its bank has a queue credit. The intake holds 4 credits per bank, one for each queue entry,
and the bank returns one when it dequeues. A full bank queue therefore stops only the intake, and
``req_ready`` falls when the skid buffer is full. When the bank queue is empty and the issue slot is
free, the request goes from the distribution register straight to RD.

A request issues only with a grant credit, and a ReadShared, ReadUnique or CleanUnique also needs a
snoop credit, which UPD returns when the op sends no snoop. The grant output and the snoop output
hold 2 entries per bank. Each offers a bank's new grant or snoop to its arbiter at once when that
bank has nothing stored, and stores it otherwise. A credit goes back to the bank in the cycle in
which its grant or snoop is taken into the output register, and the bank counts it at the end of
that cycle. An op issued in cycle t is taken in t+3 at the earliest, so its credit can serve an
issue in t+4, and two credits of each kind carry a bank's pair of ops every four cycles. A stalled
``snp_ready`` fills the snoop output, then the bank queues, then the skid buffer, and nothing is
lost. At issue a pattern op from the victim buffer
comes first, then the head of the queue. A held grant released by the victim buffer takes the next
grant credit ahead of new issue.

The planned latency with no contention is six cycles from the accepting edge A: the distribution
register at A+1, RD at A+2, CMP at A+3, UPD and the bank result register at A+4, the grant register
at A+5, and the mesh stop samples ``gnt_valid`` at A+6. The specification's limit is eight cycles,
which leaves two stages for a repeater to the far banks or on the return path.

Bank pipeline
-------------

A bank op is a lookup for a request, or a pattern op that demotes or promotes an entry. It takes
three stages.

===== ============================================================================================
Stage Work
===== ============================================================================================
RD    The set index and the chip enable of each macro that the op needs go to the SRAMs. A lookup
      reads all three, a pattern op reads the tag and pattern words.
CMP   The read words arrive about 240 ps after the edge. Tag parity and the 8-way compare give the
      hit vector, and the words and the hit vector are registered. A paired op also compares its
      tag with the first op's tag here.
UPD   The decision and the new words are computed, the changed words are written back at the end
      of the cycle, and the grant, snoop and victim-buffer entry are registered.
===== ============================================================================================

Every SRAM is single-ported. An op may enter RD in cycle t only if no op entered RD in cycle t-2,
whose write-back falls in cycle t. Ops therefore issue in pairs in cycles t and t+1, write back in
t+2 and t+3, and a bank completes one op every two cycles. Eight banks give four times the one
request per cycle that the port can offer.

The second op of a pair reads its set before the first op has written it. When both ops address
the same set, the second op's UPD takes from the hazard buffer each word that the first op read or
wrote, because each hazard word has its own valid bit. A pattern op reads no sharer word, so the
second op then uses its own sharer read. The hazard buffer also keeps the first op's way, whether
that way holds the first op's tag after the update, and whether the first op changed the line or
state of that way. The second op's hit vector is its own compare with the first op's way removed if
the first op moved that way to another line or to Invalid, and set to the first op's way alone if
the two tags are equal and that way holds the tag after the update. The 28-bit compare stays out of
UPD. An op issued two or more cycles after another reads the SRAM after that op's write.

The pattern read-modify-write runs from the hazard register through the way select, the pattern
and state update, an incremental parity and the write data, back to the hazard register in one
cycle. It cannot be pipelined. The hazard register loads only when an op leaves CMP, because UPD
alone reads it, so it has a gate of its own below the bank pipeline gate, opened by the CMP valid
bit. The loop from the hazard register back to itself stays below that gate. Its write into the
pattern SRAM crosses to the SRAM's clock, which hangs on the pipeline gate's own tree, and the UPD
loop budget allows for the skew between the two branches.

After reset every set is invalid. Each bank keeps a 256-bit set-valid vector in flops, cleared by
reset. A set whose bit is clear reads as eight invalid ways with zero pattern fields. Its first
write-back writes all three words whole with correct parity and sets the bit, so no initialization
sweep is needed.

Victim buffer and snoop tracking
--------------------------------

The victim buffer holds every line of its bank with a snoop in flight: a back-invalidated victim,
or a line whose grant is held until the old holders answer. An entry holds the line address, the
number of responses due, the held grant (valid, ``txn_id``, code), the tracked pattern op (valid,
way, kind) and whether the snoop has been sent. The entry index is part of the snoop ID, so a
response finds its entry directly. Requests for a pending line get Retry and never wait in the bank,
which keeps a snoop response from ever being needed for a request to make progress.

A request that may snoop or evict reserves a free entry at issue. UPD fills the entry or returns
it, and a request that needs an entry but holds none gets Retry. The reservation clears in UPD
either way, and an entry's done and dirty flags clear when it is freed, so only its valid, held
and tracked flags and its words wait for the fill decision at the end of UPD. When the last response arrives the
held grant is released, the tracked pattern op issues, and the entry is freed once both are done.
At eight banks, eight entries a bank sustain the full rate of misses that evict while every
response returns within 16 cycles of its snoop. At 32 cycles about one such request in twenty gets
Retry.

``sf_snoop_track`` registers ``srsp_valid`` and ``srsp_data``, decodes the bank and entry, checks
the bank's vector of live entries, and delivers {entry, response} to the bank. A response with no
live ID is dropped and counted.

The check comes one cycle ahead of the delivery, and an entry takes its last response at the end
of the cycle in which that response is delivered. Each victim buffer entry therefore also reports
that exactly one response is still due (its due count is 1), and the tracker takes a response to
the entry that it is delivering to in the same cycle as not live when that flag is set. A surplus
response right behind the last one due is then dropped and counted like any later one. The flag is
decoded from the due count's own flops, so it needs no register and nothing to clear when an entry
is freed or reused, and the check stays in its one cycle. The flag came with release 3.0 (commit
1c7598c). Releases 2.1 and earlier lack the flag,
so the entry ignores such a response and nothing counts it.

Memories
--------

==================== ======================= ====================== =============================================
Macro                Size (um)               Use                    Word
==================== ======================= ====================== =============================================
``fakeram7_256x256`` 33.25 x 84.0            tag, one per bank      8 ways of {parity, state[2:0], tag[27:0]}
``fakeram_256x128``  16.72 x 84.0            sharers, one per bank  8 ways of a 16-bit presence vector
``fakeram_256x64``   16.72 x 42.0            pattern, one per bank  8 ways of {migratory, confidence[1:0],
                                                                    last_accessor[3:0]}, pseudo-LRU[6:0], parity
==================== ======================= ====================== =============================================

The macros have no write mask, so a write-back rewrites the whole word. The tag and sharer words
are written only when they change, and the pattern word is written on every lookup that moves the
pseudo-LRU. Chip enables are high only in RD of an op that needs the macro and in UPD for a
write, never in idle. Pins lie on the left edge on M4. The Liberty views of the macros are typical
only, so timing derates them by 10%, and every SRAM timing and power figure here is an estimate.

Coherence
---------

The directory states are Invalid, Shared, SharedAfterWrite, Exclusive, Modified and
MigratoryExclusive. The interface document gives the rules as a table. Three choices shape them.

* A read of a line with an exclusive or modified holder gets its grant only after the holder has
  answered. The line is pending meanwhile, and every request that meets it gets Retry.
* A miss that evicts a valid way back-invalidates the victim's holders and keeps the victim pending
  until all have answered, so memory never serves a line that a core may still hold dirty.
* Grants and snoops are unordered, and a core holds a snoop to a line for which it has a request
  outstanding until the grant arrives.

Migratory detection counts a CleanUnique from the last accessor on a SharedAfterWrite line, which is
a read then a write by one core after another core wrote the line. Confidence is 2 bits, and the
migratory bit is set when it reaches THRESHOLD. A read of a modified line with the bit set is then
granted ExclusiveMigratory and the old owner is invalidated, while CTRL.MIG_EN and the reader's
bit of MIG_MASK are 1. Every snoop to a MigratoryExclusive holder is tracked, except a
back-invalidation, whose line has left the directory. A Dirty answer shows that the holder read
then wrote the line and promotes the entry. A Clean or NoCopy answer demotes it. A DirtyShared
answer shows the same write as a Dirty one, and the holder keeps a shared copy where the snoop
allows it, so release 2.1 promotes on it. Release 2.0 demotes on it, as on any code that it does
not know.

Release 1.2 adds MIG_MASK because a core that reads a line without writing it gains nothing from
an ExclusiveMigratory grant, while the next reader of the line then needs a snoop. The mask only
chooses between the two rows of a read of a migratory line. Detection, confidence and the
migratory bit are the same for every core.

Clocks, resets and modes
------------------------

``clk`` and ``pclk`` are asynchronous in functional mode. Configuration lives in the APB domain and
reaches the core domain as one bundle over a four-phase request and acknowledge with held data.
The bundle carries CTRL, THRESHOLD and, from release 1.2, MIG_MASK, and each op uses the bundle
that is current in its CMP cycle. The bank takes the requester's migratory permission (MIG_EN and
MIG_MASK[c]) as one bit where it decodes the core ID, at the edge from CMP to UPD, together with
copies of THRESHOLD and the two inject bits, so that no UPD path starts at the registers about
400 um away. Counter and STATUS reads take a snapshot in the core
domain over a second four-phase handshake. Each side's reset clears its own handshake levels, and
a sender raises a new request only after the acknowledge has fallen, so a handshake cut by either
reset recovers with no spurious transfer.

Each reset is asserted asynchronously and released through ``sf_reset_sync``, two flops with
asynchronous reset that are the only such flops in the design. Every other flop is reset
synchronously or not at all, because no ASAP7 scan flop has an asynchronous reset. Each domain's
reset is ORed into the enable of every clock gate in that domain that clocks a reset flop, so
reset reaches flops behind a closed gate. A reset lasts at least four cycles of its own clock.
Flops power up at any value, and a synchronous reset clears a bank's valid flops only at its first
edge, so each SRAM chip enable is also ANDed with the core reset. No SRAM is read or written while
the core domain is in reset, and the SRAM contents are undefined after a core reset, which the
set-valid vector covers.

A core reset alone clears the directory, so the cluster's caches must be flushed around it. The
core raises CONFIG_NEEDED and holds ``req_ready`` low until the APB side has sent the whole
configuration again. A level is used rather than a pulse so that a core reset shorter than the APB
synchronizer's delay is still seen. An APB reset alone restores the register defaults and sends
them to the core as one ordinary update, with no stall of core traffic.

====== ====================================== ===================================================
Mode   Clocks                                 Held
====== ====================================== ===================================================
func   ``clk`` 714.2 ps, ``pclk`` 10 ns,      ``scan_en`` = 0
       unrelated
shift  ``clk`` and ``pclk`` 10 ns, timed      ``rst_n`` = ``presetn`` = 1; ``scan_en`` free with
       together                               an input delay like the other scan ports
====== ====================================== ===================================================

``scan_en`` is free in shift mode, so that shift paths, scan-enable timing and the test pins of the
clock gates are timed and repaired for hold. It also drives the test enable of every clock gate,
which holds the clocks on during shift. There are 16 chains balanced to within one flop. Every flop
except synchronizer stages is on a chain, and the APB-domain flops join behind a lockup latch.

Clock gating and the clock tree
-------------------------------

Every gate is ``sf_clock_gate`` around ``ICGx1_ASAP7_75t_SL``, at most two levels deep. Each bank's
pipeline gate is open while the intake pushes to the bank, the queue is not empty, an op is in RD,
CMP or UPD, the snoop register holds a snoop, the victim buffer has work, a response arrives for
the bank, or the core domain is in reset. Synthesis adds a second level from register enables, with
no inferred gate driving more than about 60 flops. It infers no gate for a register whose enable
holds a domain's reset, because that reset comes from its synchronizer, which lies on the path
exception of ``rst_n`` or ``presetn``. Such a register takes every edge of its unit's gate unless
the RTL gives it a gate, as it does for the counters. At least 95% of flops must sit behind a gate,
and synchronizer stages are the only free flops. In idle every gate is closed and the SRAM enables
are low, so idle power is the trunk and leakage.

At quarter load the ops of a bank rarely overlap, so every cycle that a gate stays open for one op
costs its whole tree, while at full load the same cycles are shared between ops. The pipeline gate
is therefore open only from push to UPD, three cycles for an op with no snoop. The bank's results,
credits, valid bits and set-valid mark, which change in the cycles around UPD, have a gate of
their own, and the wide registers that load once per op or per event have gates that open only
then:

========================== ================================ ==============================================
Gate                       Clock                            Enable
========================== ================================ ==============================================
bank pipeline              root                             as above
bank results               root                             an issue, an op in CMP or UPD, a result or
                                                            queue credit to clear, a release, a grant or
                                                            snoop credit out, a mark, or reset
hazard register            bank pipeline gate               an op in CMP
victim buffer entry state  bank pipeline gate               a reservation taken or settled in UPD, a
                                                            count, a response, a release, a pattern op,
                                                            or reset
set-valid vector           bank results gate                a mark, or reset
intake                     root                             a request, the input or distribution register
                                                            full, the skid buffer not empty, a queue
                                                            credit, or reset
intake words               root                             an accepted request, a push into the skid
                                                            buffer, or a move to a bank
intake input word          intake words gate                an accepted request
grant output               root                             a grant from a bank or a stored one, or reset
grant valid                root                             the grant output's enable, or a grant valid
                                                            to clear
snoop output               root                             work in the unit, or reset
counter unit               root                             a request, a snoop, a drop, a bank event, a
                                                            carry, a configuration or counter read in
                                                            flight, a core that waits for its
                                                            configuration, or reset
counter, low half          counter unit gate                an increment of that counter, its carry, or
                                                            reset
counter, high half         counter unit gate                a carry from the low half, or reset
bank event registers       counter unit gate                a bank event, a held event, or reset
snoop response tracking    root                             a response or its results in flight, or reset
APB registers              ``pclk`` root                    an APB access, a configuration transfer or a
                                                            counter read in flight, a core that waits for
                                                            its configuration, or the APB reset
========================== ================================ ==============================================

Reset is in every enable that clocks a reset flop. The hazard register has no reset and needs none,
because UPD reads it only in the cycle after an op left CMP. The input word's enable comes late
from the port, so synthesis would keep it as a multiplexer, and it has a gate of its own. The
intake's wide registers (input word, skid entries and distribution word) load once per request,
while the intake gate stays open for the distribution and credit cycles of each request, so they
hang on a gate of their own. The grant output opens its gate only for a grant, and the cycle in
which the grant valid clears is taken by a small gate of its own. A credit reaches the bank too
late in the cycle for the results gate's enable, so that gate stays open while a credit is out. Each half
of a counter has a gate below the counter unit's gate, so that a request clocks the request counter
and not the other counters. The hazard, entry-state and set-valid gates drive 484, 88 and 256
flops, so they have leaf buffers of their own, and synthesis adds no gate below the hazard gate.

The clock enters on the south edge between the two middle macro columns, runs along the south
strip and up the logic channels and the middle channel, where each bank's gates start the bank's
trees. Every clock buffer and gate is SLVT. The SRAM clock pins hang on the pipeline gate's tree
through a strong buffer each, on a tree net within 100 um whose arrival is nearest the early end of
the bank's register arrivals (the 2nd percentile). The hazard registers, which launch the short
paths into the SRAM write data, sit at the late end: a bank whose hazard registers come earlier
than the 99th percentile gets a buffer ahead of its hazard gate. The spread of the bank's window
then covers most of the SRAMs' 50 ps hold, where a delay cell on every data bit did before
(run hold-1). Insertion delay at SS must stay within 380 ps,
every gating level included, and skew within 60 ps. The stages below are those of a bank 7 hazard
register on the routed layout of run gating-3:

============================================ ===============
Stage at SS, to a hazard register            Delay (ps)
============================================ ===============
trunk, two buffers from the pin              93
bank pipeline gate                           32
two buffers                                  60
hazard gate                                  18
two buffers and the wire to the sink         60
total                                        263
============================================ ===============

The latest sink of that layout arrives at 300 ps and the earliest 51 ps before it.

Floorplan
---------

Release 3.0 draws the slice in a compact outline. The chip carries 64 slices, and the die of
releases 1.x and 2.x (366.498 x 228.960 um, 83,914 um2) is cut to at most 75,500 um2, with the
width still 1.6 times the height.

=========================================== ============================================
Quantity                                    Value
=========================================== ============================================
die area limit                              75,500 um2
height, sqrt(75,500 / 1.6)                  217.22 um
core height, 796 rows of 0.270 um           214.920 um
core width, 6,392 sites of 0.054 um         345.168 um
margin on each side                         1.08 um
die                                         347.328 x 217.080 um, 75,398 um2, ratio 1.6000
cells at the floorplan, scan flops counted  12,084 um2
macros, 8 banks of 4,899.7 um2              39,198 um2
utilization at the floorplan                69.1%
=========================================== ============================================

The core takes the largest whole number of rows under the height limit and the width that keeps
the ratio at 1.6, in whole sites. The utilization follows from the synthesized area and is no
longer a free choice. Cells take 16% of the core and the macros 53%. The requirements' starting
utilization of 62% cannot be kept in this outline: at the synthesized area it needs a core of
82,700 um2, and the die limit leaves 74,184 um2. The compact outline starts at 69.1%, and this
departure from the requirements stays listed as open.

Macro arrangement
~~~~~~~~~~~~~~~~~

The columns of releases 1.x and 2.x stacked three macros (42 + 84 + 84 um, 211.9 um with the
gaps) so that each bank's three RAMs faced one channel. With halos above and below they need
215.9 um, more than the 214.9 um core. The compact core therefore holds two tiers of macros, each
one macro tall. The upper tier stands a halo below the north edge of the core, the lower tier a
middle channel below it, and a south strip lies between the lower tier and the south edge. The
even banks (0, 2, 4, 6) are in the lower tier and the odd banks in the upper tier.

A macro's pins lie on one long edge, so a tier-high column can face one channel with one RAM, and
a channel has two sides. A bank's tag, sharer and pattern RAMs can therefore no longer all face
one channel. The tag and sharer words (256 and 128 bits) meet in the compare, the hazard buffer
and the update, so each bank pair's tag and sharer columns face one logic channel. The pattern
RAMs of four banks share a column, two to a tier, which stands back to back with a sharer column
and faces a routing channel of 4 um, the width of the two halos. The pattern words reach the
bank's logic channel on M6 over the sharer column, which the macros leave free, about 35 um
from pin edge to pin edge for every bank.

=================== ============ =========== ============ ======================================
Column, west to     Macros       Width (um)  Orientation  Pins face
east
=================== ============ =========== ============ ======================================
1                   tag 0, 1     33.25       MY           logic channel 1
2                   sharer 0, 1  16.72       R0           logic channel 1
3                   pattern 0-3  16.72       MY           routing channel 1
4                   sharer 2, 3  16.72       MY           logic channel 2
5                   tag 2, 3     33.25       R0           logic channel 2
6                   tag 4, 5     33.25       MY           logic channel 3
7                   sharer 4, 5  16.72       R0           logic channel 3
8                   pattern 4-7  16.72       R0           routing channel 2
9                   sharer 6, 7  16.72       MY           logic channel 4
10                  tag 6, 7     33.25       R0           logic channel 4
=================== ============ =========== ============ ======================================

Columns 2 and 3, 5 and 6, and 8 and 9 stand back to back, 2 um apart, so that their halos meet.
The east half mirrors the west half. A pattern column holds banks 0 and 2 (4 and 6) in its lower
tier and banks 1 and 3 (5 and 7) in its upper tier, 0.96 um apart, a whole number of M4 pitches.

=========================================== ======================= ============
Width across the core                       Count                   um
=========================================== ======================= ============
tag columns                                 4 x 33.25               133.00
sharer and pattern columns                  6 x 16.72               100.32
halos at the east and west core edges       2 x 2                   4.00
back-to-back gaps                           3 x 2                   6.00
routing channels                            2 x 4                   8.00
logic channels                              4 x 23.46               93.85
core width                                                          345.17
=========================================== ======================= ============

=========================================== ============
Height across the core                      um
=========================================== ============
halo at the north core edge                 2.00
upper tier, 2 x 42 + 0.96                   84.96
middle channel                              22.03
lower tier                                  84.96
south strip                                 20.95
core height                                 214.92
=========================================== ============

The floorplan script finds the macros by bank and kind, places the columns from a table in that
order, and shares what is left of the core width equally between the four logic channels. Tier
bottoms lie on the M4 pitch, so every SRAM pin is on a track. A logic channel is 19.5 um wide
between the halos. Each bank has its channel half (about 1,600 um2) beside its tag and sharer
pins, a share of the middle channel, and for the lower banks the south strip, against about 1,200
um2 of bank logic. The intake, the grant and snoop outputs, the snoop tracker and the core side of
the registers lie in the south strip beside the south pins.

The clock enters on the south edge between the two middle columns. Requests and snoop responses
lie west of it and grants and snoops east of it, on M5 at a 0.192 um pitch. APB, scan, ``pclk``
and ``presetn`` lie on the west edge on M6 at a 0.256 um pitch from the south corner, and cross
the first tag column on M6 where they rise above the south strip. Signals route up to M7, and M8
and M9 carry the supply.

Spare cells
~~~~~~~~~~~

Spare cells serve later metal-only changes. They come in groups of eleven cells, two inverters
(INVx2), two NAND2, two NOR2, an AOI21, an OAI21, a BUFx4 and a flop (DFFHQNx1), all LVT, beside
one TIELO that ties every input. Outputs are left open. The spare stage runs after placement. It
finds the logic regions from the placed cells, lays a grid over them at the pitch that makes the
groups about 1% of the standard-cell area, and adds groups until no placed cell lies more than
36 um from one, so that the cells that the tree and repair add later still lie within 40 um.
Every bank's region, the south strip and the register block hold groups. The groups are legalized,
their cells locked in place, and every cell but the flop is kept from repair.

The flops are outside the scan chains. Their clocks are left open until the tree stands, and the
tree step then connects each to the nearest leaf net that clocks registers, so that the tree
keeps no branch for them and a change finds its flop clocked. Cells are named
``spare_g<group>_<kind>`` (``spare_g12_nand2_1``, ``spare_g12_dff``) with the tie net
``spare_g<group>_tie``, so that a change finds the nearest group by query. A metal-only change
takes a gate's inputs off the tie net and its output onto the nets it serves. The gated-flop
share, the SLVT share, the power groups and the scan trace count the spares on their own, as each
report states.

Release 2.1 is the first such change. Its ECO stage takes a spare only within 40 um of the cell
that it serves and from a group whose cell of that kind is still free, and it stops when none is.
A spare used as a constant high keeps its input on the tie net. The spare cell check then takes the
used spares as declared, and the SLVT share counts them as logic. The ECO routes the touched nets
on M2 and M3 only, so that every mask from V3 up stays as it is.

Power grid
----------

The grid has M1 rails, M5 and M6 straps with a macro grid to the SRAMs' M4 pins, narrow M7 straps,
and M8 and M9 straps fed from VDD and VSS bumps. Each rail's bumps lie on a 50 um grid, and the
two grids share their rows with VSS offset 25 um east of VDD.

Each SRAM has M5 straps at a 5.4 um pitch with a via on every M4 supply shape. The macro grid's
halo, which the core grid keeps clear, is 2 um beside a macro and 0.4 um above and below it. The
narrow halo keeps it off the next macro of a stack, 0.96 um away, and lets the core straps reach
the top rail of the south strip. The maps below give the drop of each rail at 1.25 times full
load on the routed layout of run route-9, release 3.1's.

.. image:: ir_vdd.png

.. image:: ir_vss.png

Budgets
-------

================= =================================================================================
Budget            Plan
================= =================================================================================
CMP path          SRAM clock to output 240 ps with derate, parity and compare 150 ps, wire 50 ps,
                  setup and uncertainty 50 ps, which leaves about 340 ps at 833.3 ps and about
                  224 ps at 714.2 ps
distribution      about 350 um from the distribution register to the farthest bank's SRAM inputs in
                  one cycle (336 um in the compact outline), or a repeater stage from the two spare
                  latency stages
ports             input and output registers beside the south pins; a 300 ps input budget leaves
                  about 480 ps inside the block
clock gating      at least 95% of flops behind a gate
idle power        bank gates closed and SRAM enables low; SLVT at most 35% of cells, kept to the
                  critical paths, to hold down leakage
================= =================================================================================

The UPD loop is the tightest path. Its budget uses the ASAP7 library figures with scan flops.

============================================ ===============
UPD loop step                                Delay (ps)
============================================ ===============
scan flop clock to output (SLVT)             66
hit vector merge                             40
way select                                   60
pattern and state update                     140
incremental parity                           60
write-data fanout and wire                   140
derate, 5%                                   25
SRAM setup                                   55
uncertainty                                  25
total                                        611
skew between the hazard gate's branch and    60
the SRAM clock buffers, at the limit
derate, 5% of the 285 ps that the two        14
branches do not share
left for detours at 833.3 ps                 about 148
left for detours at 714.2 ps                 about 29
============================================ ===============

The hazard register and the SRAM clock pins sit on different branches below the bank pipeline
gate, so the loop's write into the SRAM sees their skew. Since release 3.0 the SRAM is clocked at
the early end of the bank's window and the hazard register at the late end, which takes from the
loop's setup what it gives to the SRAM's hold. The tree step reports each SRAM and each bank's
hazard registers against their targets.

The IR-drop limit is 3% per rail at 1.25 times full-load power. Static drop is linear in current,
so the limit at full load is 3% / 1.25 = 2.4%. At 1.2 GHz the macros count at 6 mW (tag), 3.5 mW
(sharer) and 2 mW (pattern) each at full load, and at 1.4 GHz at 7.0, 4.08 and 2.33 mW, the same
energy at the faster clock. Sign-off adds ``macro_mw`` to each macro's own Liberty power, so
each ``macro_mw`` is the customer's figure less that macro's power in the full-load run. If the
slice is placed in a hierarchy, the 3% is shared between the levels, because their drops add.

Speed grades
~~~~~~~~~~~~

The 1.4 GHz grade keeps every target of the 1.2 GHz grade except those that follow the clock. The
mesh stop and the neighbouring slices of that grade close to the same clock, so each port keeps
its share of the cycle.

=============================================== =============== =============== ======================
Quantity                                        1.2 GHz         1.4 GHz         Rule
=============================================== =============== =============== ======================
core clock period at SS                         833.3 ps        714.2 ps
setup and hold uncertainty                      25 and 8 ps     25 and 8 ps     unchanged
on-chip variation, cells and wires              5%              5%              unchanged
request in and ``req_ready`` out                300 ps          258 ps          36.0% of the period
grant out                                       330 ps          283 ps          39.6% of the period
snoop out, snoop response in                    420 ps          360 ps          50.4% of the period
scan ports in func                              416 ps          357 ps          half the period
APB in and out                                  4.5 ns          4.5 ns          ``pclk`` unchanged
insertion delay and skew, SRAM pins counted     380 and 60 ps   380 and 60 ps   unchanged
macro power for IR at full load                 6, 3.5, 2 mW    7.0, 4.08,      scaled with the clock
                                                                2.33 mW
=============================================== =============== =============== ======================

The layout of release 1.1 (route-6), timed at 714.2 ps with its extraction, misses on the stages
below. The first figure is the worst slack of the stage at 833.3 ps, and 119.1 ps less is its
slack at 714.2 ps. The endpoints are those under 119.1 ps of slack. The last figure is the worst
slack of the stage at 714.2 ps on release 2.0's layout (route-7), with the flow's extraction.

=========================== ========= ========== ========= ==========================================
Stage                       Endpoints Route-6 at Route-7   Change for 714.2 ps
                                      833.3 ps   at 714.2
                                                 ps
=========================== ========= ========== ========= ==========================================
UPD write data to the tag   777       78.8 ps    26.4 ps   the requester's migratory bit and
and sharer SRAMs                                           THRESHOLD are registers of the op at UPD
                                                           (see Clocks, resets and modes), and hold
                                                           delay leaves the write-data pins
CMP and victim buffer       210       60.0 ps    22.0 ps   the entry state no longer waits for the
                                                           fill decision
SRAM read into the hazard   108       70.8 ps    27.4 ps   none, the SRAM clock pins stay ahead of
and parity registers                                       the registers
pattern read-modify-write   99        37.8 ps    28.9 ps   as for the write data; its worst path
loop                                                       ended in a 62 ps hold cell at the pattern
                                                           SRAM pin
ports                       58        74.2 ps    42.2 ps   port budgets at their share of the cycle,
                                                           port registers beside the pins as before
core reset to the           48        58.8 ps    over 80   none
registers                                        ps
clock gate enables          13        58.3 ps    55.1 ps   the entry gate opens on the reservation,
                                                           which UPD has from its first edge
request fan-out to the      10        78.2 ps    63.8 ps   none
banks
SRAM enables and address    10        85.1 ps    36.3 ps   none
=========================== ========= ========== ========= ==========================================

The pattern loop stays in one cycle, as the requirements state. Latency stays at six cycles.

Verification
------------

The testbench ``sf_slice_tb`` is self-checking. A reference model applies the directory rules of
the interface to every accepted request and checks every grant, snoop and counter. A core model
delays grants and snoops independently, holds snoops as the interface requires and checks that no
line ever has two writers and that every read sees the last write.

================ ==============================================================================
Run              Covers
================ ==============================================================================
``workload``     full load, back-to-back requests over all banks to 256 tags in the 64 sets
                 from set 16. A core asks for a line that it does not hold with a ReadShared
                 in 70% of cases and a ReadUnique otherwise, and upgrades, evicts or writes
                 back a line that it holds. A response reaches the port 2 to 7 cycles after
                 its snoop, or later when the core holds the snoop for its own request or
                 other responses are ahead of it (one a cycle). Prints
                 ``FIGURE throughput_per_cycle`` and gives the full-load activity. SRAM
                 enable check.
``latency``      uncontended requests; prints ``FIGURE grant_latency_cycles``
``quarter``      one request every four cycles, activity for the quarter-load ratio; prints
                 ``FIGURE quarter_accept_per_cycle`` and fails outside 0.24 to 0.26; SRAM
                 enable check
``bank_rate``    one bank alone gets a ReadShared for a new line in every cycle, and snoops are
                 answered within four cycles, first over all sets and then over four sets,
                 where nearly every miss evicts and snoops; prints
                 ``FIGURE bank_accept_per_cycle`` and ``FIGURE bank_four_sets_accept_per_cycle``
                 and fails below 0.49 in either window (``make bank-rate``)
``idle``         no traffic, activity for the idle ratio; no output may move, and the SRAM
                 enable check (``make sram-enables``) must find no enable
``migratory``    detection, prediction, tracked snoops, promotion and demotion, thresholds 1 to
                 3; SRAM enable check with pattern ops
``same_set``     same-set pairs, pattern ops paired with lookups, evictions within pairs, a
                 migratory line whose last holder leaves while its set is looked up
``core_reset``   core reset alone in mid-traffic, a short reset, an access in the first cycle
                 after it, APB accesses during it, a late response
``apb_reset``    APB reset alone in mid-traffic, after one and after two writes
``apb``          every register, wait states, pslverr, PAR_INJECT and Error grants,
                 PAT_INJECT, and a pattern word that the SRAM model stores with a flipped bit
                 (``+pattern_upset_set``, ``+pattern_upset_write``), read alone and then by a
                 same-set pair
``backpressure`` ``snp_ready`` held low, full victim buffers, reused transaction IDs
``random``       random traffic and delays
``replay``       directed cases from ``tests/cases``
================ ==============================================================================

The sign-off command runs the bench from the list in ``design.json``, which holds twelve runs at
most. Every run above is on it but ``idle``, which the SRAM enable check runs on the RTL and the
power runs on the routed netlist, each requiring the bench to pass.

The project's own scripts measure what the sign-off command does not: the power ratios from the
three runs on the routed design, the gated-flop fraction, the SLVT fraction, insertion delay and
skew, IR drop at 1.25 times full load, a shift simulation through every chain, a four-state reset
check, and the floorplan and scan rules.

The power runs simulate the routed netlist from a two-state random start, drawn from a seed, in
which every cell and SRAM word has a value, because a net that stays unknown counts no toggles.
The reset synchronizers alone start unknown and are set by the reset held from time zero. A run
with any net unknown in its window fails. Each load runs with seeds 1 to 3, and the worst seed's
ratio is held to the limit. The SRAM enable check starts its RTL runs in the same way.

The ``quarter`` run offers each request four cycles after the last one was accepted. It draws its
addresses from the workload's 256 tags but from a quarter of its sets (16 sets from set 16), so
that each set is visited as often as at full load. With the workload's 64 sets, lines would be met
again a quarter as often, and snoops and back-invalidations would fall well below their full-load
share of the requests. ``make quarter-refusal`` runs it at the former spacing of three cycles and
passes only if the run fails on its rate.

Protocol models
---------------

Two Murphi models were checked before the bank RTL was frozen. ``make model`` compiles and runs
both with rumur, and ``make model-faults`` turns off, one at a time, each fix that the reviews asked
for and requires a counterexample for each.

The message model has two cores and two lines that share one set of one way, so that every miss of
one line evicts the other. The directory is applied atomically to each message. Requests, grants,
snoops and responses travel on unordered channels, one slot for each message that can be in flight.
The model has the held grants, Retry, the victim buffer with one entry, tracked snoops with
promotion and demotion, and migratory prediction at threshold 1. From release 1.2, each ReadShared
that reaches the directory draws afresh whether prediction is allowed for it, which stands for
CTRL.MIG_EN and the requester's MIG_MASK bit in the bundle of that decision. Because the directory
is applied atomically to each message, this covers every order of configuration writes against
requests. Each core has a 1-bit data value per line, and a store changes it. A message that its
receiver does not expect is an error. The model checks that no line has two writers, that every
copy and every grant's data holds the last written value, and that memory holds it when no core
has the line modified. It checks deadlock as rumur does (no state whose every rule leaves it
unchanged), and a liveness property requires that from every state all requests can complete and
the victim buffer can drain. Retry livelock is allowed, because a stronger property would fail on
it.

The pipeline model is one bank, cycle by cycle, with one set of one way, two tags, two cores and a
victim buffer of one entry. It has the slot rule, paired issue, RD, CMP and UPD, the SRAM read
registers, the set-valid bit, the hazard buffer with its word valid bits and the way-holds-tag bit,
reservations at issue, held grants, tracked entries and pattern ops with priority at issue. The
environment offers any request, or none, and any response to a live entry in every cycle. A
reference directory applies each op atomically in issue order. In every UPD the model requires
that the pipeline's grant, snoop, tracking and new words equal the reference's, and a liveness
property requires that the bank can always drain.

======== ==================================== ============= =========== =================
Model    Size                                 States        Time        Result
======== ==================================== ============= =========== =================
message  2 cores, 2 lines, 1 way, 1 entry     3,953,037     181 s       no error
pipeline 2 cores, 2 tags, 1 way, 1 entry      131,588       56 s        no error
======== ==================================== ============= =========== =================

The figures are those of one ``make model`` run of the release 1.2 models. The times include the
liveness proof and were taken with two threads on a machine shared with other jobs. The limit is
five minutes for each model. Release 1.1's message model, without the prediction choice, explored
3,216,873 states, in 146 s when run under the same load and in 190 s when first recorded, so the
prediction choice adds 23% to the states.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Fix turned off
     - Model
     - Counterexample
   * - held grants (R2-1)
     - message
     - Core 1 gets line B by ReadUnique. Core 0's ReadShared of B is granted Shared before core 1 answers the SnpShared, and both cores hold B with core 1 still exclusive.
   * - holding snoops (OP-3)
     - message
     - Core 1 reads A, then B, which evicts A. Core 1 answers the SnpBackInv for A with NoCopy before its grant for A arrives, and then installs A Exclusive. Core 0 misses on A and also gets it Exclusive.
   * - Retry on pending lines (OP-2)
     - message
     - Core 1 holds B and reads A, which back-invalidates B. Core 0's ReadShared of B misses and is granted Exclusive before core 1 has answered.
   * - word valid bits (OP-1)
     - pipeline
     - A demotion is paired with a ReadShared of the same set. The demotion forwards the sharer word left on the macro's output by an older read, and the ReadShared snoops the wrong core.
   * - way-holds-tag bit (R2-5)
     - pipeline
     - An Evict that misses on line 1 is paired with a ReadShared of line 1. Without the bit, the ReadShared hits the way of line 0.
   * - reservation at issue (R2-4)
     - pipeline
     - Two ReadShared requests issue as a pair with one free entry. The first evicts line 0 and takes the entry, the second needs one to snoop, and the victim buffer overflows.

With every fix in place neither model found a fault. With the prediction choice added, each of
the three fault switches of the message model still gives a counterexample that breaks the
single-writer invariant. Two assertions placed once in the branch of a ReadShared without
prediction showed that the model reaches it with the migratory bit set, on a Modified and on a
MigratoryExclusive line. A variant in which that branch granted ExclusiveMigratory but sent
SnpShared broke the single-writer invariant. These three runs were made outside ``make model``.

Writing the models settled the following points, which the interface now states.

* A core sends no request for a line while one is outstanding for it, Ack and Retry included.
  Without this rule an Evict and a later ReadShared of one core could reach the slice in the wrong
  order and leave the core out of the presence vector while it holds the line.
* The data of a WriteBack or a Dirty response reaches memory before the slice sees the message, and
  a grant's data is read from memory no earlier than the grant leaves. The slice carries no data, so
  the models place these orderings in the mesh and memory.
* An Evict or WriteBack answered with Retry must be sent again. Otherwise the core stays in the
  presence vector and later draws needless snoops, which is safe but costs bandwidth.
* The pending check in UPD reads the victim-buffer entries as written at the end of the previous
  cycle, so the second op of a pair sees the entry that the first op made.
* For an op that touched no way (a miss answered with Ack or Retry), the hazard buffer must say that
  its way does not hold its tag. The way-holds-tag bit is taken from the updated tag word, which
  gives this.
* A pattern op neither forwards nor writes a sharer word.

Adding MIG_MASK to the message model in release 1.2 settled the following points.

* A request uses one bundle, which in the model is drawn in the atomic step that applies the
  directory to it. The RTL takes it in the op's CMP cycle, one cycle before UPD, which the draw
  covers as well. A request answered with Retry reads no bundle, and when it is sent again it is
  a new decision with a new draw. A held grant keeps the code decided from its own bundle,
  whatever bundle arrives before it leaves.
* Prediction is allowed when CTRL.MIG_EN and MIG_MASK[c] are both 1, and nothing else reads
  either bit, so one draw covers both. CTRL.MIG_EN = 0, which release 1.1's model left out, is
  therefore covered at every moment, and a draw of its own would add rules but no states. No
  opcode other than ReadShared draws.
* Only the requester's mask bit counts, not the holder's.
* A ReadShared without prediction changes neither confidence nor the migratory bit. It takes the
  Shared row, and a Modified line becomes SharedAfterWrite with its migratory bit kept.
* A MigratoryExclusive line whose next reader is masked becomes SharedAfterWrite. The SnpShared to
  its holder is tracked, as every snoop to a MigratoryExclusive holder is, so a Dirty answer
  promotes the entry and a Clean or NoCopy answer demotes it.
* A masked core's ReadShared on a miss, with no other holder, or on an Exclusive, Shared or
  SharedAfterWrite line has the ordinary outcome, and its CleanUnique still raises confidence.
* CNT_MIGRATORY counts the ExclusiveMigratory grants that were decided, so a masked ReadShared is
  not counted. The model has no counters, so this is left to the testbench.

The models leave out the following, and the testbench covers it.

* More than one way in the pipeline model and more than one entry in either victim buffer. The
  pipeline model with two ways (``NUM_WAYS`` = 2) was run once outside ``make model``. It explored
  more than 10 million states in 13 minutes on four threads without a fault and without finishing,
  which is far past the five-minute limit.
* WriteBack in the pipeline model, because its rules equal Evict's, and NoCopy there, because it
  acts like Clean.
* DirtyShared as a code of its own. In the message model a core with a modified copy writes it to
  memory and answers Dirty, and keeps a shared copy when the snoop is a SnpShared, which is the
  case that a core answers DirtyShared in. Release 2.1 reads DirtyShared as Dirty, so that answer
  stands for both codes, and neither model changed with release 2.1.
* Credits, queues, the grant and snoop outputs and ``snp_ready``, which delay but do not reorder a
  bank's decisions.
* Tag and pattern parity, resets, the registers and the clock-domain crossings.
* Thresholds other than 1.
* Prediction turned off by CTRL.MIG_EN or MIG_MASK in the pipeline model, which grants
  ExclusiveMigratory to every ReadShared of a Modified or MigratoryExclusive line with the
  migratory bit set. The mask changes only the decision in UPD, and the pipeline model reaches the
  row without prediction on lines whose migratory bit is clear.

Each counterexample is also a directed case in ``tests/cases``, written for the real set of 8 ways
and the real victim buffer of 8 entries.
