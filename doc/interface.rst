Interface
=========

The slice ``sf_slice`` answers every request from the cluster's 16 cores with exactly one grant,
sends snoops and back-invalidations to the cores that hold a line, and takes one snoop response
from every core that a snoop targets. The core side runs on ``clk`` and the register port on
``pclk``. This document gives what is seen at the ports and registers. Timing budgets and placement
are in the integration notes.

Ports
-----

================= ===== ======= ==========================================================
Port              Dir   Width   Use
================= ===== ======= ==========================================================
``clk``           in    1       core clock, 1.2 GHz (833.3 ps)
``rst_n``         in    1       core reset, active low, asserted asynchronously
``req_valid``     in    1       request valid
``req_data``      in    64      request, fields below
``req_ready``     out   1       request accepted when high with ``req_valid``
``gnt_valid``     out   1       grant valid for one cycle, no ready
``gnt_data``      out   16      {``txn_id[11:0]``, code[3:0]}
``snp_valid``     out   1       snoop valid
``snp_addr``      out   40      line address of the snooped line
``snp_opcode``    out   2       snoop opcode
``snp_target``    out   16      one bit per target core
``snp_txn_id``    out   12      snoop ID assigned by the slice
``snp_ready``     in    1       snoop accepted when high with ``snp_valid``
``srsp_valid``    in    1       snoop response valid for one cycle, no ready
``srsp_data``     in    16      {snoop ID[11:0], response[3:0]}
``pclk``          in    1       APB clock, 100 MHz, asynchronous to ``clk``
``presetn``       in    1       APB reset, active low, asserted asynchronously
``apb_psel``      in    1       APB select
``apb_penable``   in    1       APB enable
``apb_pwrite``    in    1       APB write
``apb_paddr``     in    12      byte address
``apb_pwdata``    in    32      write data
``apb_prdata``    out   32      read data
``apb_pready``    out   1       transfer done
``apb_pslverr``   out   1       transfer failed, valid with ``apb_pready``
``scan_en``       in    1       scan shift enable, 0 in functional mode
``scan_in``       in    16      scan chain inputs
``scan_out``      out   16      scan chain outputs
================= ===== ======= ==========================================================

Requests
--------

A request is transferred in a cycle in which ``req_valid`` and ``req_ready`` are both high.
``req_ready`` does not depend on ``req_valid`` or ``req_data``. A core keeps ``req_valid`` and
``req_data`` stable until the transfer. ``req_ready`` is low while the core domain is in reset or
waits for its configuration, and it falls in the same cycle as ``rst_n``. It also falls when the
bank queue that the request at the intake hashes to has no credit, which happens when grants or
snoops back up.

============ ========= ==============================================================
Field        Bits      Meaning
============ ========= ==============================================================
line_addr    [39:0]    line address; [3:0] slice select, [11:4] set, [39:12] tag
opcode       [47:40]   request opcode
core_id      [51:48]   requesting core
txn_id       [63:52]   requester's transaction ID, echoed in the grant
============ ========= ==============================================================

The slice ignores ``line_addr[3:0]`` for lookup, because every request that reaches it has the same
slice bits, but it keeps them to form the address of a back-invalidated victim. With
``NUM_BANKS`` = 8 or 4 the bank is the XOR of the twelve 3-bit or the eighteen 2-bit groups of
``line_addr[39:4]``. For 5 to 7 banks it is the XOR of the nine 4-bit groups modulo
``NUM_BANKS``.

=========== ======= ==========================================================
Opcode      Value   Meaning
=========== ======= ==========================================================
ReadShared  8'h01   read, a shared copy is enough
ReadUnique  8'h02   read for a write, from a core without a copy
CleanUnique 8'h03   upgrade of a shared copy to a writable one
Evict       8'h04   clean copy dropped
WriteBack   8'h05   dirty copy written back and dropped
other       any     answered with Error, counted, no SRAM access
=========== ======= ==========================================================

Grants
------

A grant is valid for exactly one cycle. There is no ready, and the slice never drops a grant.
``gnt_data`` carries the request's ``txn_id`` in [15:4] and the code in [3:0]. Grants carry no core
ID, so the mesh routes them by the transaction, and the slice sends grants in no fixed order, even
for two requests of one core.

================== ======= =================================================================
Code               Value   Meaning
================== ======= =================================================================
Shared             4'h1    shared copy
Exclusive          4'h2    only copy, may be written
ExclusiveMigratory 4'h3    only copy, granted to a read by migratory prediction
Ack                4'h4    Evict or WriteBack done
Retry              4'h5    nothing was changed, the core may send the request again
Error              4'hF    bad opcode or tag parity error, nothing was changed
================== ======= =================================================================

On Retry the core first answers any snoop that it holds for the line and then sends the request
again if it still needs it. Evict and WriteBack must be sent again, because the directory still
lists the core as a holder.

Latency from the edge that accepts a request to the edge at which the mesh stop samples
``gnt_valid`` is 6 cycles when the request meets no other request, no full queue and no held
grant. The stages are the intake register, the distribution register, RD, CMP, UPD with the bank
result register, and the grant register.

Snoops
------

A snoop is transferred in a cycle in which ``snp_valid`` and ``snp_ready`` are both high. While
``snp_valid`` is high and ``snp_ready`` is low, every snoop output holds. One snoop message names
every target core in ``snp_target`` (bit c for core c), and each target answers it once.

========== ======= ====================================================================
Opcode     Value   Meaning
========== ======= ====================================================================
SnpShared  2'd0    keep at most a shared copy, answer Dirty if the copy was modified
SnpInvalid 2'd1    drop the copy
SnpBackInv 2'd2    drop the copy, the line has left the directory
========== ======= ====================================================================

``snp_txn_id`` is {6'b0, bank[2:0], entry[2:0]}, where entry is the bank's victim-buffer entry that
tracks the snoop. An ID is live from the snoop until its last response has arrived, and no two
snoops in flight carry the same ID.

Snoop responses
---------------

A response is valid for exactly one cycle with ``srsp_valid``. The slice accepts one response in
every cycle. ``srsp_data`` is {snoop ID[11:0], response[3:0]}.

=========== ======= ==========================================================================
Response    Value   Meaning
=========== ======= ==========================================================================
NoCopy      4'h0    the core had no copy
Clean       4'h1    the core had a clean copy
Dirty       4'h2    the core had a modified copy, its data is in memory
DirtyShared 4'h3    the core had a modified copy, its data is in memory, and it keeps a shared
                    copy where the snoop allows one
other       any     treated as Clean
=========== ======= ==========================================================================

Release 2.1 treats DirtyShared as Dirty. Release 2.0 and earlier treat 4'h3 as Clean, like any
code outside the table. The directory entry never depends on the response, in any release.

A response whose ID is not live is dropped and counted in CNT_DROPPED. An ID is not live when its
upper six bits are not zero, its bank is not below ``NUM_BANKS``, or its entry is not waiting for
responses. An entry stops waiting with its last response due, so a surplus response is dropped and
counted even in the cycle right after that one, from release 3.0 (commit 1c7598c). Releases 2.1 and
earlier ignore a surplus response in that cycle without counting it. Responses that arrive while
the core domain is in reset are ignored. The domain leaves reset at the second ``clk`` edge after
``rst_n`` rises, and a response sampled at those two edges is ignored.

Rules for the cores
-------------------

The grant path and the snoop path are not ordered with each other. The interface therefore requires
the following of every core and of the memory behind the cluster.

* A core sends no request for a line while it has a request for that line outstanding, and a
  request is outstanding until its grant arrives, Ack and Retry included.
* A core holds a snoop to a line for which it has a request outstanding until that request's grant
  has arrived, and only then answers it.
* The data of a WriteBack and of a Dirty response reaches memory before the slice receives the
  WriteBack or the response.
* A core reads the data for a grant from memory no earlier than the grant leaves the slice.
* Every response to a snoop sent before a core reset arrives before that reset ends. The cluster's
  caches are flushed around a core reset.

Directory
---------

Each bank holds 256 sets of 8 ways. A way holds a tag, a directory state, a 16-bit presence vector
and the pattern fields. A line is a hit when a way's tag matches and its state is not Invalid.

======================== ======= ================================================================
State                    Value   Meaning
======================== ======= ================================================================
Invalid                  0       no holder
Shared                   1       one or more clean holders
SharedAfterWrite         2       shared, entered when another core read a line held Modified
Exclusive                3       one holder, granted on a read with no other holder
Modified                 4       one holder, granted for a write
MigratoryExclusive       5       one holder, granted exclusive to a read by prediction
======================== ======= ================================================================

================ ==================== ====================================================
SRAM             Way w at             Content
================ ==================== ====================================================
tag, 256 bits    [32w+31:32w]         {parity, state[2:0], tag[27:0]}
sharer, 128 bits [16w+15:16w]         presence vector, bit c for core c
pattern, 64 bits [7w+6:7w]            {migratory, confidence[1:0], last_accessor[3:0]}
================ ==================== ====================================================

Tag parity is even over the 31 bits of tag and state, so the XOR of all 32 bits of a good way is 0.
The pattern word holds a 7-bit tree pseudo-LRU in [62:56] and even parity over [62:0] in [63].
Bit 56 names the victim's half (0: ways 0 to 3), bits 57 and 58 the pair within the lower and the
upper half, and bits 59 to 62 the way within ways 0-1, 2-3, 4-5 and 6-7 (0: the lower way). A
touch points every node on its path away from the way touched.

Directory rules
---------------

The table gives the outcome of a request from core c for line X. Others are the holders other than
c, and o is the single other holder of an Exclusive, Modified or MigratoryExclusive line. The checks
in the first three rows come first, in this order.

=============================== ============================ ===================== =================== ==========================
Request                         Directory                    Grant                 Snoop               New entry
=============================== ============================ ===================== =================== ==========================
any opcode not listed           any                          Error                 none                unchanged, no SRAM access
any lookup                      a valid way has bad parity   Error                 none                unchanged, no SRAM write
any                             X pending                    Retry                 none                unchanged
ReadShared                      miss                         Exclusive             SnpBackInv [1]_     Exclusive, {c}
ReadShared                      hit, no others               Exclusive             none                Exclusive, {c}
ReadShared                      hit Shared, SharedAfterWrite Shared                none                state kept, holders + c
ReadShared                      hit Exclusive                Shared, held          SnpShared to o      Shared, {o, c}
ReadShared                      hit Modified or              ExclusiveMigratory,   SnpInvalid to o     MigratoryExclusive, {c}
                                MigratoryExclusive,          held
                                migratory bit, MIG_EN and
                                MIG_MASK[c]
ReadShared                      hit Modified or              Shared, held          SnpShared to o      SharedAfterWrite, {o, c}
                                MigratoryExclusive, other
ReadUnique                      miss                         Exclusive             SnpBackInv [1]_     Modified, {c}
ReadUnique                      hit, no others               Exclusive             none                Modified, {c}
ReadUnique                      hit, others                  Exclusive, held       SnpInvalid to       Modified, {c}
                                                                                   others
CleanUnique                     hit, c holds X, no others    Exclusive             none                Modified, {c}
CleanUnique                     hit, c holds X, others       Exclusive, held       SnpInvalid to       Modified, {c}
                                                                                   others
Evict, WriteBack                hit, c holds X               Ack                   none                holders - c, Invalid if
                                                                                                       none is left
Evict, WriteBack                miss, or c does not hold X   Ack                   none                unchanged
=============================== ============================ ===================== =================== ==========================

.. [1] Only when no way is invalid and the victim way, chosen by the pseudo-LRU, is valid. The
   snoop goes to the victim's holders, and the victim enters the victim buffer. A miss allocates
   the lowest invalid way, otherwise the pseudo-LRU victim. The new way's pattern fields are zero
   except last_accessor = c.

A CleanUnique from a core that does not hold X is treated as a ReadUnique. A request that needs a
victim-buffer entry and holds none gets Retry. A held grant leaves only after every response to its
snoop has arrived. Every lookup that is not answered with Error or Retry sets last_accessor to c and
moves the pseudo-LRU to the way it touched, except Evict and WriteBack, which change neither. The
pattern word is written by every ReadShared, ReadUnique and CleanUnique that is not answered with
Error or Retry and by a pattern op that finds its line, and never by Evict or WriteBack. The tag
and sharer words are written only when they change.

Migratory detection and prediction
----------------------------------

A CleanUnique from a holder on a SharedAfterWrite line whose last_accessor is the requester raises
confidence by one, saturating at 3. The migratory bit is then set when confidence is at least
THRESHOLD and THRESHOLD is not 0. The request is then treated as a ReadUnique hit. A ReadShared
from core c on a Modified or MigratoryExclusive line with the migratory bit set is granted
ExclusiveMigratory when CTRL.MIG_EN and MIG_MASK[c] are both 1 in the configuration bundle that
the request uses, as in the table. Otherwise it takes the table's next row and is granted Shared.
CNT_MIGRATORY counts the ExclusiveMigratory grants in the UPD cycle that decides them, so a held
grant is counted before it leaves, and a ReadShared that MIG_EN or MIG_MASK turns to Shared is not
counted.

Release 1.2 adds MIG_MASK, so that software can turn prediction off for a core whose workload
reads lines without writing them. Such a core gains nothing from an ExclusiveMigratory grant, and
the next reader of the line then needs a snoop. The mask is read only by the ExclusiveMigratory
row. Detection, confidence and the migratory bit do not depend on it, so a masked core's
CleanUnique still raises confidence, and a masked core's ReadShared on a miss, with no other
holder, or on a Shared, SharedAfterWrite or Exclusive line has the outcome that any core gets. A
masked ReadShared of a MigratoryExclusive line moves it to SharedAfterWrite, and its SnpShared to
the holder is tracked like any snoop to a MigratoryExclusive holder, so the answer promotes or
demotes the entry. With MIG_MASK at its reset value, prediction is that of release 1.1.

Every snoop to the holder of a MigratoryExclusive line is tracked, whatever request caused it,
except a back-invalidation, whose line has left the directory. When its response arrives, the
bank issues a pattern op on the way and tag that the snoop named.

=============== ====================================================================================
Response        Pattern op
=============== ====================================================================================
Dirty,          promotion: confidence + 1, saturating at 3; migratory bit set if confidence is at
DirtyShared     least THRESHOLD and THRESHOLD is not 0; counted in CNT_PROMOTE
Clean, NoCopy,  demotion: confidence - 1, stopping at 0; migratory bit cleared if confidence is
others          below THRESHOLD; counted in CNT_DEMOTE
=============== ====================================================================================

The table gives release 2.1. In release 2.0 a DirtyShared answer demotes. A pattern op changes
nothing when the way no longer holds a valid entry with that tag, but it is still counted in
CNT_DEMOTE or CNT_PROMOTE.

Pending lines and the victim buffer
-----------------------------------

Each bank has a victim buffer of 8 entries. An entry holds every line of the bank that has a snoop
in flight: a back-invalidated victim, or a line whose held grant waits for responses. The line is
pending from the UPD cycle that creates the entry until its last response has arrived, its held
grant has been released and its pattern op has issued. Every request for a pending line is
answered with Retry. No request ever waits inside the bank for a snoop response.

A ReadShared, ReadUnique or CleanUnique reserves one free entry when it issues, and reserved
entries count as occupied. In UPD the request fills its entry or returns it. When no entry is free
at issue, the request issues without one, and if it then needs an entry it is answered with Retry.

When the last response of an entry arrives, a held grant is released to the grant output ahead of
new requests, and a tracked entry issues its pattern op ahead of the bank queue. The entry is freed
when both are done.

Parity
------

A lookup that reads bad parity on any valid way of its set is answered with Error. It writes no
SRAM, sets STATUS.TAG_PARITY and counts in CNT_ERROR. While CTRL.PAR_INJECT is 1, every tag
write-back stores inverted parity for the way that it updates, so the next lookup of that set gets
Error. A pattern word with bad parity reads as zero pattern fields and a zero pseudo-LRU, counts in
CNT_PATTERN_PARITY and does not make the grant an Error. While CTRL.PAT_INJECT is 1, every pattern
write-back stores the word with inverted parity, so the next op that reads that set's pattern word
from the SRAM finds bad parity. The second op of a same-set pair takes the first op's word from the
hazard buffer with its true parity, so it finds no error.

Registers
---------

The registers are 32 bits wide at 4-byte aligned byte addresses on the APB port. An access to any
address not in the table, an unaligned one included, fails as not mapped.

======= ================== ========== ========== ======================================================
Address Name               Access     Reset      Fields
======= ================== ========== ========== ======================================================
0x000   ID                 RO         0x0000285F [7:0] 8'h5F, [11:8] NUM_BANKS, [15:12] REVISION
0x004   CTRL               RW         0x00000001 [0] MIG_EN, [1] PAR_INJECT, [2] PAT_INJECT
0x008   THRESHOLD          RW         0x00000002 [1:0] migratory confidence threshold
0x00C   STATUS             RO, W1C    0x00000000 [0] TAG_PARITY, sticky, W1C; [1] CORE_RESET, RO
0x010   CNT_REQUEST        RO         0          requests accepted
0x014   CNT_ERROR          RO         0          Error grants
0x018   CNT_RETRY          RO         0          Retry grants
0x01C   CNT_MIGRATORY      RO         0          ExclusiveMigratory grants
0x020   CNT_DEMOTE         RO         0          demotion pattern ops
0x024   CNT_PROMOTE        RO         0          promotion pattern ops
0x028   CNT_SNOOP          RO         0          snoop messages sent
0x02C   CNT_DROPPED        RO         0          snoop responses dropped, ID not live
0x030   CNT_PATTERN_PARITY RO         0          pattern parity errors
0x034   MIG_MASK           RW         0x0000FFFF [15:0] migratory prediction allowed, bit c for core c
======= ================== ========== ========== ======================================================

The table gives release 2.1, whose REVISION is 2. Releases 1.2 and 2.0 read 0x0000185F from ID
(REVISION 1) and have the same map, in which the port maps the addresses 0x000 to 0x034 and an
access to any other address fails as not mapped. Release 1.1, the layout of run route-6, has no
MIG_MASK, maps 0x000 to 0x030 and reads 0x0000085F from ID.

The ID reset value is for ``NUM_BANKS`` = 8. CTRL, THRESHOLD and MIG_MASK live in the APB domain
and reset with ``presetn``, and a core reset leaves them unchanged. STATUS.TAG_PARITY and the
counters live in the core domain and clear with the core reset. STATUS.CORE_RESET is 1 while the
core domain is in reset or waits for its configuration. The APB side sees the core domain through
a synchronizer, so STATUS.CORE_RESET and the pslverr cases that depend on it follow the fall of
``rst_n`` and the rise of ``req_ready`` by up to three ``pclk`` cycles. A counter counts its event
when it is decided: a request at acceptance, a snoop at its transfer, a dropped response as it is
checked, and a grant code, a pattern op or a pattern parity error in the UPD cycle of its op, so a
held grant is counted before it leaves. Counters wrap. Unused bits read as 0.

APB transfers
-------------

The slave takes a transfer on ``apb_psel`` and answers it in the access phase, so ``apb_penable``
is not used, and write data bits above those of a register are ignored. An access to ID, or a
read of CTRL, THRESHOLD or MIG_MASK, completes with ``apb_pready`` high in the access phase, with
no wait state. A write to CTRL, THRESHOLD or MIG_MASK, a read of STATUS or a counter, and a write
of 1 to STATUS.TAG_PARITY reach the core domain. They insert wait states until the core has
answered, which takes a few ``clk`` and ``pclk`` cycles. A write to a read-only register, or a
write of 0 to STATUS.TAG_PARITY, completes with no wait state and no error and changes nothing. An
access that starts within two ``pclk`` cycles after ``presetn`` rises can take up to two more wait
states, because the port leaves reset only when its reset synchronizer releases. It is answered
normally after them.

The configuration reaches the core as one bundle {MIG_EN, PAR_INJECT, PAT_INJECT, THRESHOLD,
MIG_MASK} over a four-phase request and acknowledge with the data held, and release 1.2 adds
MIG_MASK to it. Every write to CTRL, THRESHOLD or MIG_MASK sends the whole bundle, and the write
completes when the core has acknowledged the bundle that carries it. A counter or STATUS read uses
a second four-phase handshake. The core copies the value into a held register and acknowledges,
and ``apb_pready`` rises with the value. STATUS.TAG_PARITY is cleared over the same handshake with
a clear flag.

================================================================ ============================
Case                                                             ``apb_pslverr``
================================================================ ============================
address not mapped (read data 0)                                 1
core-domain access that starts while STATUS.CORE_RESET is 1      1
core-domain access pending when the core reset is seen           1
any other access                                                 0
================================================================ ============================

``apb_pslverr`` is only high together with ``apb_pready``. A failed STATUS read returns 0x2. A
counter or STATUS read that a core reset cuts ends with pslverr or returns the value from before
the reset. A CTRL, THRESHOLD or MIG_MASK write that fails still updates the register in the APB
domain, and the value reaches the core with the next configuration bundle.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own
domain. A reset must be held for at least four cycles of its own clock. No port accepts a transfer
while the logic behind it is in reset.

A core reset alone clears the directory, the queues, the victim buffers, the counters and
STATUS.TAG_PARITY. Requests, grants, snoops and responses in flight are discarded. ``req_ready``
falls in the cycle in which ``rst_n`` falls and stays low after the release until a configuration
bundle has arrived. The core raises the level CONFIG_NEEDED at reset and holds it until then. The
APB side sees the level, sends the whole configuration again and shows STATUS.CORE_RESET = 1.
Requests may be accepted in the first cycle after the bundle has arrived, which is at most eight
``pclk`` cycles after ``rst_n`` rises while ``pclk`` runs and ``presetn`` is high. Otherwise the
eight cycles count from the second ``pclk`` edge after both hold. Every set then reads as eight
invalid ways, so the first request to any line misses.

An APB reset alone sets CTRL, THRESHOLD and MIG_MASK to their reset values and sends them to the
core as one ordinary bundle. Core traffic is not stalled. While ``presetn`` is low,
``apb_pready`` and ``apb_prdata`` are 0 and no access is taken. A handshake cut by either reset
recovers with no spurious transfer, because each side clears its own levels and a sender raises a
new request only after the acknowledge has fallen.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - Two requests to one set of one bank issue in consecutive cycles (a pair).
     - The second sees the first's update, and both outcomes are those of the rules applied in issue order.
   * - A request is paired with a demotion or promotion of its set.
     - The same, in issue order. A pattern op issues ahead of the queue head.
   * - A demotion or promotion names a way that now holds another line.
     - No change. A paired lookup of the demoted line misses.
   * - The second op of a pair asks for the line that the first op made pending (held grant or evicted victim).
     - Retry.
   * - The second op of a pair needs a victim-buffer entry, and the first took the last free one.
     - Retry for the second op.
   * - A request meets a line with a back-invalidation or a held grant pending.
     - Retry, nothing changed.
   * - A request for a line is accepted less than 16 cycles after the line's last response, or before the line's held grant has left.
     - Retry or the ordinary outcome. The order is free. Later it gets the ordinary outcome.
   * - A core's Evict or WriteBack meets a snoop to that core for the same line.
     - The core answers the snoop NoCopy after the Ack or Retry, and sends the Evict or WriteBack again after a Retry.
   * - Requests go to different banks.
     - Independent. The order of their grants is free.
   * - Two grants leave, or a released held grant and a newer grant.
     - The order is free.
   * - Responses to different snoops arrive.
     - Each is matched by its ID. The order is free.
   * - A response and a new snoop to the same core are in flight.
     - The order is free.
   * - A response arrives for an ID that is no longer live (surplus, late, after a core reset).
     - Dropped and counted in CNT_DROPPED.
   * - An APB access meets a core reset.
     - pslverr as in the APB table. Every access that does not reach the core domain completes normally.
   * - An APB reset cuts a core-domain access.
     - The access is lost, the handshake recovers, and the defaults are sent as one bundle.
   * - A configuration bundle arrives with requests in flight.
     - Each op (a request or a pattern op) uses the bundle that is current in its CMP cycle, one cycle before its UPD cycle, so the two ops of a pair can use different bundles.
   * - A MIG_MASK or CTRL write meets a ReadShared of a migratory line (release 1.2).
     - A held grant keeps the code decided in its UPD cycle from the bundle of its CMP cycle, whatever bundle arrives after that. A request answered with Retry and sent again is decided with the bundle of its new CMP cycle. At the ports, a request accepted after the write's ``apb_pready`` uses the new value, and one granted before the write's setup phase used the old one. A request in between can use either, and each bank changes over once, in the order of its ops.
   * - An APB reset cuts a MIG_MASK, CTRL or THRESHOLD write whose bundle has been sent.
     - The core can take the written value and use it until the bundle of defaults arrives a few ``pclk`` cycles after ``presetn`` rises.

Scan
----

``scan_en`` is 0 in functional mode. In shift mode ``scan_en`` also forces every clock gate on.
There are 16 chains, balanced to within one flop, and every flop except synchronizer stages is on a
chain.
