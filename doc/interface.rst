====================================
Pachanga-PME Interface Specification
====================================

Pachanga-PME takes reassembled TCP segment beats on a 128-bit valid/ready bus, looks up every 4-byte piece
of each stream in a piece table, joins the hits of one signature at a consistent anchor offset, and passes
each completed match to the verifier as a 64-bit candidate. The tables are loaded and the lane counters are
read through a request/acknowledge register port on its own clock. The chip's 544-bit packet-buffer read
bus passes through the engine with two register stages. Everything below is seen at the ports of
``pme_top`` or, in section 9, at the ports of the hardened lane ``pme_lane``. The architecture and
floorplan are given in the Pachanga-PME Plan.

Throughout, P is the package parameter ``SCAN_OFFSETS`` (4), and the four lanes are numbered 0 to 3.


1. Ports
========

The engine has two clocks. ``clk`` is the core clock at 1.125 GHz (0.888 ns period). ``reg_clk`` is the
register port clock at 100 MHz and has no phase relation to ``clk``. The top-level ports are listed below.
Inputs are sampled and outputs change on the rising edge of the clock named.

================  =====  =========  ==========  ==============================================================
Port              Width  Direction  Clock       Description
================  =====  =========  ==========  ==============================================================
``clk``           1      in                     Core clock, 1.125 GHz
``rst_n``         1      in         none        Core reset, active low, asynchronous
``reg_clk``       1      in                     Register port clock, 100 MHz
``reg_rst_n``     1      in         none        Register port reset, active low, asynchronous
``in_valid``      1      in         clk         A beat is offered
``in_ready``      1      out        clk         The engine can take a beat (register output)
``in_data``       128    in         clk         Beat bytes, byte k on bits 8k+7 to 8k
``in_bytes``      16     in         clk         Byte valid mask, bit k for byte k
``in_offset``     24     in         clk         Stream offset of byte 0, modulo 2^24
``in_flow``       12     in         clk         Flow ID
``in_first``      1      in         clk         First beat of a segment
``in_last``       1      in         clk         Last beat of a segment
``pbuf_in``       544    in         clk         Passing bus input
``pbuf_out``      544    out        clk         Passing bus output
``cand_valid``    1      out        clk         A candidate is offered (register output)
``cand_ready``    1      in         clk         The verifier takes the candidate
``cand_data``     64     out        clk         Candidate (section 4.1)
``reg_req``       1      in         reg_clk     Register request, held until ``reg_ack``
``reg_write``     1      in         reg_clk     1 for a write, 0 for a read
``reg_addr``      12     in         reg_clk     Word address (section 6.2)
``reg_wdata``     32     in         reg_clk     Write data
``reg_ack``       1      out        reg_clk     Acknowledge, high for one cycle
``reg_rdata``     32     out        reg_clk     Read data, valid while ``reg_ack`` is high
``scan_en``       1      in         none        Scan shift enable, 0 in functional mode
``test_mode``     1      in         none        Test mode, 0 in functional mode
``scan_in``       20     in         section 10  Scan chain inputs
``scan_out``      20     out        section 10  Scan chain outputs
================  =====  =========  ==========  ==============================================================


2. Segment Ingress
==================

2.1 Handshake
-------------

A beat is transferred at a rising ``clk`` edge at which ``in_valid`` and ``in_ready`` are both high.
``in_ready`` comes from a register and does not depend on ``in_valid`` in the same cycle. A beat that has
not been accepted may be changed or withdrawn by the feeder. Beats are taken in the order in which they are
accepted, and a beat whose lane has no free FIFO entry holds every beat behind it.

2.2 Beats and segments
----------------------

A segment is a run of consecutive stream bytes of one flow. It is carried by one or more beats in stream
order, with ``in_first`` set on its first beat and ``in_last`` on its last (both on a segment of one beat).
The feeder must follow these rules:

* ``in_bytes`` is a thermometer code with 1 to 16 bytes valid from byte 0 upward (0x0001, 0x0003 and so on
  up to 0xFFFF). Bytes above the valid ones are ignored.
* ``in_offset`` of each later beat of a segment equals the offset of the previous beat plus its number of
  valid bytes, modulo 2^24. ``in_flow`` is the same on every beat of a segment.
* Beats of segments on different lanes may interleave beat by beat.
* The segments of one lane arrive one after another. Between the first and the last beat of a segment, no
  beat of another segment on the same lane is sent.
* Each later segment of a flow starts three bytes before the end of the previous one (section 2.4).
* Every segment except the last of a flow holds at least three bytes.

Matches are specified only for traffic that follows these rules.

2.3 Flow to lane fold
---------------------

Every beat of a flow is scanned by one lane. The lane is the XOR of the six 2-bit fields of the flow ID::

    lane = flow[1:0] ^ flow[3:2] ^ flow[5:4] ^ flow[7:6] ^ flow[9:8] ^ flow[11:10]

For example, flow 0x123 goes to lane 0, 0x0F1 to lane 1, 0x5A7 to lane 2 and 0x801 to lane 3. The feeder
uses the fold to interleave segments of the four lanes.

2.4 Segment overlap
-------------------

A piece is looked up only where its four bytes lie inside one segment. The feeder therefore starts each
later segment of a flow three bytes before the end of the previous one, so that the first beat of the new
segment repeats the last three bytes of the old one with their stream offsets. Every piece of the stream
then lies inside exactly one segment and is looked up once. Without the overlap a piece that crosses a
segment edge is missed, and a signature that needs that piece does not complete at that anchor. A segment
shorter than four bytes contains no piece.

2.5 Throughput
--------------

A lane scans P positions per cycle. A full beat takes four scan cycles at P = 4 (13 positions on the first
beat of a segment, 16 on later beats, section 3.3), so a lane takes one full beat every four cycles. With
beats of all four lanes interleaved, the ingress accepts one full beat per cycle, 16 bytes at 1.125 GHz or
144 Gb/s. Only full beats carry that rate, so throughput is stated for segments whose length is a multiple
of 16 bytes. A long segment sent alone runs at one lane's rate, 4 bytes per cycle or 36 Gb/s, because the
lane's FIFO fills and the beats behind it wait.

A group's lookup with h hits, h above two, keeps the hit select for ceil(h / 2) cycles (section 3.3). The
next group, already read from the table, waits in a skid register, and a later group that is ready to be
looked up is held for ceil(h / 2) - 1 cycles, which lowers the rate and is counted as stall cycles. Where
no such group is ready, nothing is held or counted.


3. Matching
===========

3.1 Piece hash
--------------

A piece is four consecutive stream bytes b0 to b3, b0 at the lowest offset. Its piece word is
{b3, b2, b1, b0}, with b0 on bits 7 to 0. The bucket index (8 bits) and tag (9 bits) are fixed linear
hashes of the word. Bucket bit i is the parity of (word AND M_i) for i = 0 to 7, and tag bit i is the parity
of (word AND M_(8+i)) for i = 0 to 8. The 17 masks are given below.

=====  ===========  ===========  =====  ===========  ===========
Mask   Output bit   Value        Mask   Output bit   Value
=====  ===========  ===========  =====  ===========  ===========
M_0    bucket 0     0xA83A0A9E   M_9    tag 1        0xEA3FDD48
M_1    bucket 1     0xA40CEF35   M_10   tag 2        0xC5FC0BE8
M_2    bucket 2     0x1D08CDAF   M_11   tag 3        0x7D8DE8C6
M_3    bucket 3     0x37768901   M_12   tag 4        0x9EFE0007
M_4    bucket 4     0xB3D7994D   M_13   tag 5        0xB7C504F1
M_5    bucket 5     0x0414B9DF   M_14   tag 6        0x4154D05B
M_6    bucket 6     0x8E91BA3E   M_15   tag 7        0xA505AB44
M_7    bucket 7     0x9D6AB109   M_16   tag 8        0x74698CDB
M_8    tag 0        0x796C4D14
=====  ===========  ===========  =====  ===========  ===========

For example, the bytes "ABCD" give the word 0x44434241, bucket 0x74 and tag 0x06F.

3.2 Piece table
---------------

Each lane holds P copies of a 256-bucket piece table with the same contents, one copy per scan position of
a group. A bucket is 128 bits and holds four 32-bit entries, entry k on bits 32k+31 to 32k. The entry fields
are listed below.

======  ==============  ===============================================================
Bits    Field           Meaning
======  ==============  ===============================================================
31      valid           1 for a valid entry
30:22   tag             Tag of the piece
21:12   signature       Signature number
11:9    piece index     Index of the piece within the signature, 0 to 7
8:6     count field     Number of pieces of the signature minus 1
5:0     piece offset    Offset of the piece's first byte within the signature, 0 to 63
======  ==============  ===============================================================

A piece is stored in bucket piece_bucket(word) with tag piece_tag(word). A signature has 1 to 8 pieces,
indexed 0 to count field, and every entry of a signature must carry the same count field. Behaviour is
specified only for tables that follow these rules. A table may still hold only some pieces of a
signature, as during a reload. A piece index above the count field is allowed and is handled as section
3.4 states. After a core reset every entry reads zero and so is invalid.

3.3 Scan positions and hits
---------------------------

The lane keeps a tail of up to three bytes, the last bytes of the current segment that it has scanned so
far. A beat with ``in_first`` set clears the tail. The window of a beat is the t tail bytes followed by
its n valid bytes. Its positions are the start indices in the window that have four bytes inside it, so a
beat has max(0, t + n - 3) positions, taken in increasing stream offset. The new tail is the last
min(3, t + n) bytes of the window. The first full beat of a segment has 13 positions and every later full
beat has 16.

A beat takes max(1, ceil(positions / P)) scan cycles. Each cycle scans one group of up to P positions, with
no idle cycle between beats or segments. Position j of a group (j = 0 to P - 1) is looked up in table copy
j, and all four entries of its bucket are compared.

A hit is a valid entry whose tag equals the tag of the position's piece. Its anchor is the stream offset of
b0 minus the entry's piece offset, modulo 2^24. Hits are ordered by position (increasing stream offset) and
then by entry index 0 to 3. This hit order fixes the order of the lane's candidates. The hit select moves
up to two hits per cycle, in hit order, into a 16-entry hit queue. A group's lookup (all P positions
together) with more than two hits, or a full hit queue, holds the scan without losing or repeating any
lookup.

3.4 Join
--------

The join takes one hit per cycle in hit order and keeps records of partly matched signatures in two ways of
128 sets. A record holds the flow, signature, anchor, an 8-bit piece bitmap, the count field and a 6-bit
allocation stamp, which orders the two records of one set. Both ways are cleared to zero, stamps included,
after a core reset. A hit is processed as follows:

1. A hit with count field 0 gives a candidate at once, with no lookup and no allocation.
2. Otherwise the set is join_set(flow, signature, anchor), and a way matches if its record is valid and its
   flow, signature and anchor equal those of the hit.
3. On a match the bitmap gets bit (piece index) set. When bits 0 to count field of the bitmap are all set,
   a candidate is given and the record is invalidated. Otherwise the record is kept with the new bitmap and
   its stamp unchanged.
4. Without a match a way is allocated. The victim is an invalid way (way 0 if both are invalid), else the
   older record of the set, which is the way whose stamp plus one, modulo 64, equals the other way's stamp
   (way 0 if neither does). The new record is valid with the hit's flow, signature, anchor and count field,
   a bitmap of bit (piece index) alone and a stamp equal to the other way's stamp plus one, modulo 64,
   whether that way is valid or not. A victim that was valid counts as an eviction.

A piece index above the count field still sets its bitmap bit, but completion looks only at bits 0 to count
field. A completed record keeps its stamp when it is invalidated. Because each new record takes its
neighbour's stamp plus one, the newer of two valid records always has the stamp one ahead, however many
allocations other sets have had in between. For example, with way 0 allocated at the lane's first
allocation and way 1 a hundred allocations later, a third record for the set at allocation 130 replaces
way 0.

The set index is the XOR of the seven 7-bit fields of the 49-bit key {3'b000, anchor, signature, flow}, that
is of key[6:0], key[13:7] and so on up to key[48:42]. For example, flow 0x123, signature 0x2A5 and anchor
0xFFFFFE give set 0x5A.

A lane sends at most four candidates in five cycles (section 9.3), so a run of hits that each complete is
taken at that rate.


4. Candidates
=============

4.1 Candidate format
--------------------

A candidate is 64 bits wide. Its fields are listed below.

======  ===================  ====================================================================
Bits    Field                Meaning
======  ===================  ====================================================================
63:40   anchor               Stream offset of the signature's first byte, modulo 2^24
39:28   flow                 Flow ID
27:18   signature            Signature number
17:16   lane                 Lane that found it, equal to the fold of the flow
15:10   piece offset         Piece offset of the completing hit's entry
9:7     count field          Number of pieces minus 1
6:0     sequence number      Per lane, 0 after a core reset, plus 1 per candidate, wraps at 128
======  ===================  ====================================================================

The verifier finds the completing piece at the anchor plus the piece offset, modulo 2^24. Because no
candidate is dropped, the sequence numbers of a lane have no gap between core resets.

4.2 Candidate port
------------------

A candidate is transferred at a rising ``clk`` edge at which ``cand_valid`` and ``cand_ready`` are both
high. ``cand_valid`` comes from a register. Once ``cand_valid`` is high it stays high, with ``cand_data``
unchanged, until the candidate is taken. ``cand_ready`` may stay low for any number of cycles. The
candidates then fill the 128-entry queue, the merge stops, and the back-pressure reaches the lanes, their
scans and finally ``in_ready``. No candidate is ever dropped.

4.3 Latency
-----------

Latency is counted in ``clk`` edges. The edge that accepts the completing beat is edge 1, and the latency
is the number of the edge after which ``cand_valid`` is first high with the candidate. The limit is 21
edges without contention. Without contention means that, from the acceptance of the completing beat, the
lane's beat FIFO, hit queue and candidate FIFO and the spine's candidate queue are empty and ``cand_ready``
is high. An earlier beat of the same lane that is still on its way to the FIFO or still being scanned is
contention, and so is an earlier beat of any lane that still waits in the ingress buffer. Hits of the
completing beat that queue for the join ahead of the completing hit are contention too.

Without contention the candidate comes at edge 15 + g, where g is the scan group of the completing position
(0 to ceil(positions / P) - 1). At P = 4 this is edge 18 at the latest. When the completing beat gives more
than one hit per lookup up to the completing hit, the join takes them one per cycle. The candidate then
comes at most f edges later, where f is the number of hits ahead of the completing hit in hit order, less
one for each earlier group they come from. The 21-edge limit therefore also holds for f up to 3. With
other contention the latency is not bounded.


5. Passing Bus
==============

``pbuf_out`` carries ``pbuf_in`` delayed by exactly two ``clk`` cycles, so a value sampled at edge k
appears on ``pbuf_out`` after edge k + 1. The bus
passes through two plain register stages with no reset, enable or clock gate, so neither reset, nor
back-pressure, nor a register access affects it. After power-up ``pbuf_out`` is unknown until two edges
after ``pbuf_in`` is known. In shift mode its registers are on the scan chains.


6. Register Port
================

6.1 Protocol
------------

A request is presented by raising ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``. The host
holds all four unchanged until ``reg_ack`` is high, and ``reg_ack`` is high for exactly one ``reg_clk``
cycle. In that cycle ``reg_rdata`` holds the read data of a read and zero for a write. In the cycle after
``reg_ack`` the host drops ``reg_req`` or presents its next request, which the engine takes when it is ready
for it. A request may be withdrawn without an acknowledge only while ``reg_rst_n`` is asserted.

The time from request to acknowledge is not fixed. An ordinary access takes a few ``reg_clk`` cycles, an
in-band operation waits for every lane concerned (section 6.3), and no request is taken in the core during a
core reset and the table clear that follows it (section 8).

6.2 Register map
----------------

Addresses are word addresses on ``reg_addr``. A read of an unmapped address returns 0. A write to an
unmapped address or to a read-only register is acknowledged and ignored. The registers are listed below.
Reset values are those after a core reset, and "none" marks a register that has no reset.

=============  ==============  ========  ===========  =========================================================
Address        Name            Access    Reset        Description
=============  ==============  ========  ===========  =========================================================
0x000          ID              RO        0x504D4504   ASCII "PME" in bits 31:8 and P in bits 7:0
0x001          STATUS          RW1C      0x00000001   Bit 0 CORE_RESET, set by every core reset, cleared by
                                                      writing 1. Other bits read 0.
0x004 to 007   STAGE0 to 3     RW        none         Entries 0 to 3 of the bucket to commit
0x008          COMMIT          WO, RO    none         A write names a bucket in bits 7:0, which the staging
                                                      words overwrite in every copy of every lane (in-band).
                                                      A read returns the last bucket committed in bits 7:0,
                                                      other bits 0.
0x009          TABLE_READ      RW        0x00000000   A write names a bucket in bits 7:0, a copy below P in
                                                      bits 10:8 and a lane in bits 13:12 (in-band). A read
                                                      returns those fields as last written, other bits 0.
0x00A          COUNT_CLEAR     WO        0x00000000   A write selects in bits 3:0 the lanes whose six
                                                      counters are cleared (in-band). Reads return 0.
0x00C to 00F   RDATA0 to 3     RO        none         Entries 0 to 3 of the last word read by TABLE_READ,
                                                      not defined after a core reset until the next one
0x100+16L+n    lane L counter  RO        0            Counter n of lane L, n = 0 to 5 (section 6.4)
=============  ==============  ========  ===========  =========================================================

6.3 In-band operations
----------------------

A commit, a table read and a counter clear travel to the lanes as operation beats between the data beats,
and each lane performs them in its beat order (section 7). An operation waits while the FIFO of a lane
that it needs is full, and the register port waits with it. Each access is acknowledged as listed below.

==================  ============================================================================
Access              Acknowledged when
==================  ============================================================================
COMMIT write        Every lane has written the bucket into all P copies
TABLE_READ write    The word is in RDATA0 to RDATA3
COUNT_CLEAR write   Every selected lane has cleared its counters (at once if no lane is selected)
Any other access    The core has performed it
==================  ============================================================================

A table is loaded by writing STAGE0 to STAGE3 and then the bucket number to COMMIT, once per bucket.
The staging words keep their values after a commit.

6.4 Counters
------------

Each lane has six 32-bit counters, which wrap and are zero after a core reset. They are listed below.

===  ============  =================================================================================
n    Counter       Counts
===  ============  =================================================================================
0    beats         Data beats
1    bytes         Valid bytes of data beats
2    hits          Hits that enter the hit queue
3    candidates    Candidates given by the join
4    evictions     Allocations whose victim was valid
5    stalls        Cycles in which a group that is ready to be looked up is held by the hit select
                   or a full hit queue
===  ============  =================================================================================

A read returns the counter at one ``clk`` edge while the access is performed (section 7). Once no beat has
been accepted for 4,096 cycles, with ``cand_ready`` high throughout, reads return exact totals.


7. Ordering
===========

Where two requests can meet on one address or resource, the outcome is as listed below, or the order is
free.

=============================================  ==========================================================
Requests that meet                             Outcome
=============================================  ==========================================================
Commit and data beats, on a bucket             The commit takes its place in each lane's beat order when
                                               the spine sends it to that lane. Beats sent to the lane
                                               before it look up the old bucket and later beats the new
                                               one, in all P copies at once, lane by lane. A beat
                                               accepted after the commit's ``reg_ack`` sees the new
                                               bucket. For a beat still in the ingress buffer while the
                                               commit is pending, the order is free.
Table read and data beats or a commit          The read takes its place in the beat order like a commit
                                               and returns the bucket as it stands there. A TABLE_READ
                                               write presented after a commit's ``reg_ack`` returns the
                                               committed word from every copy of every lane, and one
                                               acknowledged before the commit is presented returns the
                                               old word.
Table reads and RDATA0 to RDATA3               A read of RDATA0 to RDATA3 returns the word of the last
                                               TABLE_READ acknowledged before it since the last core
                                               reset, whatever its lane and copy.
Commit and open join records                   A commit does not touch the join. A record opened under
                                               the old entries stays until it completes or is evicted,
                                               and it can complete with hits on the new entries. Where
                                               the commit changes the signature's count field,
                                               completion and the candidate's count field follow the
                                               completing hit's count field.
Staging writes and a commit                    They cannot meet, because the commit holds the register
                                               port until every lane has written the bucket. A staging
                                               write after the commit's ``reg_ack`` changes only later
                                               commits.
Counter read and an increment                  The read returns the count at one edge while it is
                                               performed. An event registered near that edge is included
                                               in this read or only in the next one, so the order is
                                               free.
Counter clear and events of earlier beats      The clear acts at its place in the beat order, and it
                                               waits there until every hit of earlier beats has left
                                               the join. Every event of an earlier beat is cleared,
                                               candidates and evictions included, and every event of a
                                               later beat is counted. For a beat still in the ingress
                                               buffer while the clear is pending, the order is free.
Hits to one join set                           Each hit sees the set as every earlier hit left it, in the
                                               bitmap, the victim choice and the stamps. This holds for
                                               hits in consecutive cycles too, where the join forwards
                                               the record written at one edge to the next hit.
Candidates of the four lanes at the queue      The merge takes one candidate per cycle in round-robin
                                               order. Each lane's candidates keep their hit order. The
                                               order across lanes is free.
Data beats of different lanes                  Each lane keeps its beats in order. The order in which
                                               lanes finish their beats is free.
Two register requests                          The requests are serialized. The next request is taken
                                               only after the previous one is acknowledged and the core
                                               is idle, and it sees every effect of the previous one.
Register request and ``reg_rst_n``             Section 8.1.
Register request and a core reset              Section 8.4.
Beats or candidates and a core reset           Section 8.3.
CORE_RESET clear and a core reset              Section 8.5.
Shift or test mode and traffic                 Section 10.
=============================================  ==========================================================


8. Resets
=========

8.1 Effects
-----------

Each reset is synchronized in its own clock domain and acts as a synchronous reset. ``rst_n`` resets the
core domain, which holds the spine, the lanes and every register of section 6.2. ``reg_rst_n`` resets only
the ``reg_clk`` side of the register port. The effect of each reset is listed below.

=====================  =========================================================================================
Reset                  Effect
=====================  =========================================================================================
``rst_n`` alone        Beats and candidates inside the engine are discarded. Buffers, queues, credits, counters
                       and sequence numbers are cleared, and CORE_RESET is set. After release each lane writes
                       zero to all 256 buckets of every table copy and invalidates all 128 sets of both join
                       ways, in 256 cycles. ``in_ready`` stays low and the core takes no register request until
                       that ends. STAGE0 to STAGE3, COMMIT and the register side keep their values. The passing
                       bus is not affected.
``reg_rst_n`` alone    The register side drops the request it holds, keeps ``reg_ack`` low and takes no request
                       until the core is idle. An access that was not acknowledged is performed as a whole (a
                       commit in every lane and copy) or not at all, and it is never acknowledged. Traffic
                       and the core registers are not affected.
both                   Both of the above, released in either order.
=====================  =========================================================================================

8.2 Minimum lengths
-------------------

``rst_n`` must be low for at least 8 ``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles.
Each passes a two-stage synchronizer, which can lose one cycle of the pulse, so the logic behind it sees at
least seven cycles of core reset or three cycles of register-side reset.

For ``rst_n`` one cycle clears every flip-flop that has a reset. The valid bits and credit counters on both
sides of every lane edge leave reset in the same cycle, so no beat, candidate or credit is in flight across
an edge when the reset ends. The core side of the register handshake is cleared with them. It holds its
acknowledge level low and its busy level high through the table clear, more than 20 ``reg_clk`` cycles, so
the register side always sees the core busy and takes no new request before the clear ends. The table
clear itself runs after release and is not part of the length.

For ``reg_rst_n`` one cycle clears the register side, and its two synchronizers of the returned levels
reset to busy. The core side needs no reset from ``reg_rst_n``, because it drops its levels when it sees the
request level low. The register side takes its next request only after it has seen both levels low, so a
new request can never receive the reply to an older one.

8.3 Ports around a reset
------------------------

No port accepts a transfer while the logic behind it is in reset. ``rst_n`` reaches the core logic through
the synchronizer and three register stages, so the core enters reset at the sixth or seventh ``clk`` edge
after ``rst_n`` falls. ``in_ready`` and ``cand_valid`` are low before that edge, so no beat or candidate
is transferred from it on. Beats accepted earlier and candidates not yet taken are discarded, and
``cand_valid`` stays low until a new candidate is found.

The spine and the four lanes leave reset in the same cycle, the sixth or seventh edge after ``rst_n`` rises.
``in_ready`` then stays low for at least 256 cycles while the tables are cleared, and a beat or register
request offered in the first cycle after the reset ends waits for the clear.

The register side enters reset at the third or fourth ``reg_clk`` edge after ``reg_rst_n`` falls, and an
acknowledge that comes before that edge completes its access. While the register side is in reset
``reg_ack`` is low and no request is taken. A request presented in the first ``reg_clk`` cycle after
``reg_rst_n`` ends is taken once the returned levels are seen low.

8.4 Core reset and register requests
------------------------------------

CORE_RESET is set by every core reset and stays set until the host writes 1 to it. A register request that
is pending when the core is reset waits for the table clear and is then performed, or performed again if
the core had already performed it. Every access is idempotent, so this is harmless. A commit performed again
writes the same bucket, because the staging words and the request's bucket number keep their values. The
core holds its read result through a core reset, so a read acknowledged across one returns the value that it
read. A read of RDATA0 to RDATA3 performed after the reset returns words that are not defined.

8.5 Recovery after a core reset
-------------------------------

After a core reset the host must restore the tables in this order:

1. Write 1 to STATUS bit 0 to clear CORE_RESET.
2. Reload every bucket through STAGE0 to STAGE3 and COMMIT.
3. Read STATUS. If CORE_RESET is set again, repeat from step 1.

The flag is cleared first because a second core reset during the reload zeroes the tables again. If the
flag were cleared after the reload, that clear would erase the only record of the second reset and leave
the tables empty while the flag reads clear. A clear that is pending when the core resets is performed
again and clears the new flag. That is harmless, because its acknowledge and the whole reload follow the
reset.


9. Lane Partition Interface
===========================

9.1 Lane ports
--------------

The four lanes are instances of one hardened partition, ``pme_lane``, with no parameter override. All lane
ports are on ``clk``. Every input is registered right behind its pin and every output comes from a register
right before its pin, and the spine registers its side of each port the same way, so no combinational path
crosses the lane edge. The lane ports are listed below.

===============  =====  =========  ===========================================================================
Port             Width  Direction  Description
===============  =====  =========  ===========================================================================
``clk``          1      in         Core clock
``rst_n``        1      in         Synchronous reset, active low, from a spine register
``scan_en``      1      in         Scan shift enable
``test_mode``    1      in         Test mode
``scan_in``      4      in         Scan chain inputs
``scan_out``     4      out        Scan chain outputs
``beat_valid``   1      in         One beat, high for one cycle per beat
``beat_kind``    2      in         Beat kind (section 9.2)
``beat_data``    128    in         Beat bytes, or a bucket for a table write
``beat_bytes``   16     in         Byte valid mask
``beat_offset``  24     in         Stream offset of byte 0, or bucket and copy for an operation
``beat_flow``    12     in         Flow ID
``beat_first``   1      in         First beat of a segment
``beat_last``    1      in         Last beat of a segment
``beat_credit``  1      out        One pulse per beat leaving the beat FIFO
``cand_valid``   1      out        One candidate, high for one cycle per candidate
``cand_data``    64     out        Candidate (section 4.1)
``cand_credit``  1      in         One pulse per candidate leaving the spine's slot buffer
``stat_addr``    4      in         Status word select
``stat_data``    32     out        Status word
===============  =====  =========  ===========================================================================

9.2 Beats and credits
---------------------

The spine holds 8 beat credits per lane, 8 after reset. It sends a beat by raising ``beat_valid`` for one
cycle, which uses one credit, and the lane pulses ``beat_credit`` for one cycle for each beat that leaves
its 8-entry FIFO. Data beats follow the rules of section 2. The beat kinds are listed below, with the fields
that each uses. Fields not named are ignored.

====  ===============  ======================================================================================
Kind  Operation        Fields and action
====  ===============  ======================================================================================
0     data             All fields, scanned as in section 3
1     table write      ``beat_offset[7:0]`` bucket, ``beat_data`` the bucket word, written to all P copies
2     table read       ``beat_offset[7:0]`` bucket, ``beat_offset[10:8]`` copy (below P), loaded into the
                       128-bit read-back register
3     counter clear    None, the six counters go to zero
====  ===============  ======================================================================================

The lane performs operations in beat order at its table stage, after every lookup of earlier beats and
before any lookup of later ones. A clear also waits there for the hits of earlier beats to leave the join
(section 7). The lane counts completed operations in an 8-bit counter that wraps. A table write is complete
when its macro writes are done, a table read when the read-back register is loaded, and a clear when the
counters are zero.

9.3 Candidates and credits
--------------------------

The lane holds 4 candidate credits, 4 after reset, one per slot of the spine's slot buffer for that lane. It
sends a candidate by raising ``cand_valid`` for one cycle, which uses one credit, and the spine pulses
``cand_credit`` for one cycle for each candidate of that lane that the merge takes from its slot buffer.
Candidates wait in the lane's 4-entry candidate FIFO while the lane has no credit.

9.4 Status bus
--------------

``stat_data`` shows the word selected by ``stat_addr`` two ``clk`` edges after ``stat_addr`` changes at the
lane pin. The status words are listed below.

========  ====================================================================
Word      Content
========  ====================================================================
0 to 5    Counters 0 to 5 of section 6.4
6         Zero
7         Completed operations, bits 7:0, other bits 0
8 to 11   Read-back register, word k on bits 32k+31 to 32k of the 128-bit word
12 to 15  Zero
========  ====================================================================

9.5 Lane reset
--------------

The lane registers ``rst_n`` once at its input and uses only that register. After release it clears its
tables and join in 256 cycles. ``beat_valid`` may first be high at the 258th edge after the first edge at
which ``rst_n`` is high at the lane pin. The spine's own count of the clear keeps to this.


10. Test Modes
==============

The engine has a functional mode and a scan shift mode. Both are listed below.

======  ===========  =============  ===========  ===========  ===============================================
Mode    ``scan_en``  ``test_mode``  ``clk``      ``reg_clk``  Behaviour
======  ===========  =============  ===========  ===========  ===============================================
func    0            0              1.125 GHz    100 MHz      As specified in sections 2 to 9
shift   1            1              100 MHz      100 MHz      Every flip-flop shifts along its chain
======  ===========  =============  ===========  ===========  ===============================================

While ``scan_en`` or ``test_mode`` is high, the chip and write enables of every table, join and queue macro
are held off, so a shift never writes a macro. This holds with either input high alone, and it includes
the table clear, so a core reset with ``test_mode`` high leaves the tables, the join ways and the queue as
they were. While ``scan_en`` is high the clock gates are open. While ``test_mode`` is high the reset
synchronizers are bypassed, so ``rst_n`` and ``reg_rst_n`` drive the reset register stages directly.

Sections 2 to 9 apply in func mode. While ``scan_en`` is high the outputs and register replies are not
specified. With ``test_mode`` high alone the logic runs as in func mode, but no table, join or queue macro
is read or written, so the candidates and counts of beats in flight are not specified. After a shift the
flip-flops hold chain data, so both resets are applied in func mode before any beat or register request.

The 20 chains are connected as listed below. No chain mixes clocks.

==================  ===========  ====================================
Bits                Clock        Chains
==================  ===========  ====================================
4N+3 to 4N          clk          The four chains of ``u_laneN``, N = 0 to 3
16 to 18            clk          Spine
19                  reg_clk      Register side of the register port
==================  ===========  ====================================
