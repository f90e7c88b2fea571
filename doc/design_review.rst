==========================
Pachanga-PME Design Review
==========================

The plan was reviewed before design work against the requirements alone, by working concrete cases through
it. The findings R1 to R11 came from that review. A second review of the plan gave S1, on the register
recovery order, and S3 to S6, on the top's port budgets, resets across the two clock domains, the join's
victim order and the top's IR load. S2 was found by the lane's first clock tree run and changes the clock
budget. R1 to R11 and S1 were fixed in the Pachanga-PME Plan and the Pachanga-PME Interface Specification
before their RTL was written. S3 was a fault of the Pachanga-PME Integration Notes alone, S4 and S6 needed
no change, and S5 was fixed in the RTL after freeze. The findings are listed below with the test or run
that covers each.

+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
| Case | Failing case                                   | Severity | Fix                                      | Covered by                                 |
+======+================================================+==========+==========================================+============================================+
| R1   | Four flows on four lanes each send 1,460-byte  | High     | Beats of different lanes may interleave  | ``+test=workload`` measures                |
|      | segments, one segment after another. A lane    |          | beat by beat, and the fold is published. | ``throughput_gbps`` with the four lanes    |
|      | takes one beat in four cycles, its eight       |          | A beat takes max(1, ceil(positions / P)) | interleaved beat by beat and fails below   |
|      | credits run out after about ten beats and the  |          | scan cycles with no idle cycle between   | 144 (144.14 in run F01). The rate of one   |
|      | ingress waits on it while the other lanes      |          | beats or segments. Throughput is stated  | lane's segment sent alone is not measured. |
|      | idle, so the engine runs near 39 Gb/s instead  |          | for full beats.                          |                                            |
|      | of 144 Gb/s.                                   |          |                                          |                                            |
+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
| R2   | Signature ABCDEFGH in one flow, with one       | High     | Each later segment of a flow starts      | ``+test=directed`` (case ``segments``)     |
|      | segment ending in ABCDEF and the next starting |          | three bytes before the end of the        | cuts a two-piece signature at every point  |
|      | with GH. The piece EFGH lies in two segments,  |          | previous one. The interface              | inside it, with and without the overlap.   |
|      | is never hashed, and the record never          |          | specification states the overlap and     | The model's unit checks show that a        |
|      | completes. A cut at any of the three points    |          | that a piece across an edge without it   | stream's candidates do not depend on its   |
|      | inside a piece loses the match.                |          | is missed.                               | segmentation and that a cut without the    |
|      |                                                |          |                                          | overlap loses the piece.                   |
+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
| R3   | Lane, flow, signature, anchor and the          | High     | The completing piece's offset within the | The model's unit check of the 64-bit       |
|      | completing stream offset need 72 bits, against |          | signature (6 bits) replaces its stream   | candidate layout (``make model-test``).    |
|      | a 64-bit port, lane FIFO and queue word.       |          | offset, and a 7-bit per-lane sequence    | Every run compares every field with the    |
|      |                                                |          | number fills the word.                   | model, and ``+test=directed`` (case        |
|      |                                                |          |                                          | ``wrap``) includes an anchor of 0xFFFFFE   |
|      |                                                |          |                                          | with the completing piece past the wrap.   |
+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
| R4   | Group 0 of a beat gives two hits and the stall | High     | A skid register keeps the lookup already | ``+test=directed``: case ``stall`` with    |
|      | acts one edge late. The repeated read uses the |          | read. A table read is never repeated.    | two entries matching in group 0 and a      |
|      | address of group 2, so the read data of group  |          |                                          | completing piece in group 1 of the same    |
|      | 1, which holds a third signature's completing  |          |                                          | beat (three candidates) and a dense random |
|      | piece, is lost.                                |          |                                          | run, and case ``skid`` with 16 hits in one |
|      |                                                |          |                                          | lookup, against the model.                 |
+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
| R5   | Two signatures share a piece that occurs once  | Medium   | The hit select moves up to two hits per  | ``+test=workload`` with a table in which   |
|      | every 64 bytes. Each occurrence gives two      |          | cycle into a 16-entry hit queue.         | signatures have pieces in common, at least |
|      | hits, a hit select of one hit per cycle holds  |          |                                          | 144 Gb/s with every lane's stall counter   |
|      | the scan, and a lane scans 64 bytes in 17      |          |                                          | equal to the model's zero.                 |
|      | cycles (135 Gb/s per engine).                  |          |                                          |                                            |
+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
| R6   | A commit is acknowledged early, then an        | High     | A commit is acknowledged only when every | ``+test=reset_core`` applies ``rst_n`` at  |
|      | 8-cycle ``rst_n`` clears the queued write      |          | lane has written it. The staging words   | its minimum length in each ``clk`` cycle   |
|      | after two lanes have taken it and clears the   |          | and the commit bucket have no reset, and | of a commit, from the first staging write  |
|      | staging words. The repeated commit writes      |          | the sticky CORE_RESET flag is readable.  | when idle and over the COMMIT access under |
|      | zeros, or the lanes' copies disagree, while    |          |                                          | back-pressure, then recovers and reads     |
|      | the host sees success.                         |          |                                          | back every copy of every lane.             |
|      |                                                |          |                                          | ``+test=reset_both`` applies both resets   |
|      |                                                |          |                                          | in each cycle of a COMMIT transfer.        |
+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
| R7   | A back-pressured table read is under way in    | High     | The core returns a busy level beside the | ``+test=reset_reg`` applies ``reg_rst_n``  |
|      | the core when ``reg_rst_n`` clears the         |          | acknowledge. The register side's         | at its minimum length in each ``reg_clk``  |
|      | register side. A counter read presented in the |          | synchronizers reset to busy, and it      | cycle of a back-pressured in-band read,    |
|      | first ``reg_clk`` cycle after release sees the |          | takes a request only when both returned  | with a different access in the first cycle |
|      | acknowledge low and takes the table word as    |          | levels are low.                          | after release, and checks each reply       |
|      | its reply. The counter read is never           |          |                                          | against its own request.                   |
|      | performed, and a write in its place would be   |          |                                          | ``+test=reset_both`` covers both resets    |
|      | acknowledged and lost.                         |          |                                          | together.                                  |
+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
| R8   | After ``rst_n`` a beat looks up a bucket that  | High     | After ``rst_n`` each lane zeroes all 256 | The four-state reset simulation            |
|      | was never written. In four-state simulation    |          | buckets of every copy and the join, with | (``make xcheck``) with beats sent as soon  |
|      | the valid bit is unknown and reaches           |          | ``in_ready`` low. Macro enables are held | as ``in_ready`` rises and one bucket       |
|      | ``cand_valid``, and in silicon random words    |          | off while ``scan_en`` or ``test_mode``   | loaded. ``+test=tables`` rewrites a bucket |
|      | give false candidates. The platform's table    |          | is high. Every simulation uses the       | with disjoint patterns and deletes an      |
|      | model ORs writes, and during shift the scan    |          | project's own overwrite models of both   | entry. ``+test=scan`` shifts, then resets  |
|      | flip-flops drive the macro enables and write   |          | macros.                                  | and sends traffic that must give no hit.   |
|      | random words.                                  |          |                                          |                                            |
+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
| R9   | The spine's ``clk`` flip-flops, about 2,800 as | Medium   | Three ``clk`` chains and one ``reg_clk`` | The floorplan and scan check in CI         |
|      | first counted, need over 1,395 per chain with  |          | chain in the spine, 20 chains at the     | (``make check-floorplan``) on the placed   |
|      | two chains, above the 1,300 limit.             |          | top.                                     | lane's chains, the top's scan stitch,      |
|      |                                                |          |                                          | which stops on a chain over 1,300, and     |
|      |                                                |          |                                          | ``make scan-shift`` through all 20 chains  |
|      |                                                |          |                                          | of both final netlists (runs L20 and T40). |
+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
| R10  | In the sustained workload the completing beat  | Medium   | Without contention is defined as the     | ``+test=latency`` sends isolated one- and  |
|      | waits in its lane FIFO, so a correct candidate |          | lane's beat FIFO, hit queue and          | two-beat segments at the set value of      |
|      | arrives after 24 to 39 cycles and an assertion |          | candidate FIFO and the spine queue empty | ``SCAN_OFFSETS`` (18 cycles at most in run |
|      | applied in every run fails, or is loosened     |          | and ``cand_ready`` high from the         | F01). The scoped assertion is on in every  |
|      | until it checks nothing.                       |          | completing beat's acceptance. The        | run, ``+test=workload`` and                |
|      |                                                |          | 21-cycle assertion applies then, in      | ``+test=backpressure`` included.           |
|      |                                                |          | every run.                               |                                            |
+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
| R11  | A per-set victim bit kept in the records would | Low      | Each record carries a 6-bit allocation   | ``+test=directed`` (cases ``eviction`` to  |
|      | have to be flipped in the way that is not      |          | stamp, and the victim is the way with    | ``eviction4``) allocates three anchors of  |
|      | being written, which a join with one write per |          | the older record, so an allocation       | one set in a row and then completes each,  |
|      | cycle cannot do.                               |          | writes only the way that it fills. S5    | against the model.                         |
|      |                                                |          | changes how the stamp is counted.        |                                            |
+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
| S1   | After a core reset the host reloads every      | High     | The recovery order clears CORE_RESET     | ``+test=reset_core`` with a second core    |
|      | bucket and then clears CORE_RESET. A second    |          | first, reloads every bucket, then reads  | reset at each step of the recovery.        |
|      | core reset during the reload zeroes the tables |          | STATUS and repeats everything if the     |                                            |
|      | again and sets the flag, and the final clear   |          | flag is set again.                       |                                            |
|      | erases it, so the host runs with empty buckets |          |                                          |                                            |
|      | and a clear flag.                              |          |                                          |                                            |
+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
| S2   | The lane's tree, built from its ``clk`` pin to | Medium   | The lane budget is set to the built      | ``make flat-timing`` measures the spread   |
|      | 4,594 flip-flops, 30 clock gates and 8 macro   |          | tree, 310 ps, and the spine registers    | over every core flip-flop and macro clock  |
|      | clock pins, has a mean insertion of 310 ps and |          | are placed at the lane mean. The four    | pin of both levels at SS and FF, and the   |
|      | a 65 ps spread (run C01), against the plan's   |          | clock pins of the join ways share one    | lane latency in each placement. Run T40 on |
|      | 200 ps +/- 20 ps. Spine registers timed to the |          | buffer, so the join's one-cycle loop     | L20 gave 82.9 ps at SS and 61.2 ps at FF,  |
|      | planned 370 ps would sit 110 ps before the     |          | sees no skew between them.               | every lane within 1.1 ps of the lane alone |
|      | lane registers, past the 100 ps skew limit.    |          |                                          | at SS and FF (passed).                     |
+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
| S3   | The top's port budgets are taken from the      | High     | None in the constraints, which count     | Run T40's sign-off run: setup +34.8 ps at  |
|      | ideal clock at the ``clk`` pin, as the         |          | every top budget from the mean clock     | SS and hold +5.1 ps at FF over every path, |
|      | Pachanga-PME Integration Notes first stated.   |          | arrival at the port registers            | ports included, the port registers within  |
|      | ``pbuf_out`` (445 ps outside) and ``in_ready`` |          | (``at_mean_arrival``). The Pachanga-PME  | the clocks check's window of their mean    |
|      | (400 ps outside) leave spine registers clocked |          | Integration Notes, section 2, now state  | (16 of 16 items), and hold buffers at      |
|      | over 400 ps after the pin, which leaves 43 ps  |          | this, and the chip balances its tree to  | 8.33% of cell area                         |
|      | and 88 ps for clock-to-output and wire, so     |          | ``clk`` with the engine's insertion      | (``make check-targets``).                  |
|      | both fail setup. An input with a minimum of 0  |          | delay.                                   |                                            |
|      | needs hold delay for the whole latency of its  |          |                                          |                                            |
|      | register at FF.                                |          |                                          |                                            |
+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
| S4   | ``reg_rst_n`` falls while the core performs a  | High     | None needed. The held request words      | ``+test=reset_core`` (``rst_n`` in each    |
|      | COMMIT from the held request words. If it      |          | (``req_write``, ``req_addr``,            | ``clk`` cycle of a commit, and a STATUS    |
|      | cleared the held address and data, the core    |          | ``req_wdata``) and the result register   | read at the release in mid-traffic),       |
|      | would then write zeros to bucket 0. Likewise   |          | have no reset, and load only through     | ``+test=reset_reg`` (``reg_rst_n`` in each |
|      | ``rst_n`` clearing the core's held result just |          | clock gates enabled by a new request or  | ``reg_clk`` cycle of a back-pressured      |
|      | after the acknowledge rose would give the host |          | a finished access. Each reset clears     | table read, reply and RDATA checked) and   |
|      | zero for a read that the core performed.       |          | only the levels of its own side          | ``+test=reset_both`` (both resets in each  |
|      |                                                |          | (Pachanga-PME Interface Specification,   | cycle of a COMMIT transfer and from random |
|      |                                                |          | sections 8.1 and 8.4).                   | states).                                   |
+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
| S5   | The 6-bit stamps come from a lane-wide         | Medium   | Fixed in the RTL after freeze with       | ``+test=directed``: case ``victimorder``,  |
|      | allocation count, which wraps. Way 0 of a set  |          | stamps per set. A new record takes the   | which failed on the frozen RTL with four   |
|      | is filled at allocation 0 and way 1 at         |          | other way's stamp plus one, modulo 64,   | expected candidates missing and passes on  |
|      | allocation 100 (stamp 36). A miss on the set   |          | and the victim is the way whose stamp    | the changed RTL, and the ``eviction``      |
|      | at allocation 130 (count 2) gives way 0 an age |          | plus one equals the other's              | cases. The model's unit check of the       |
|      | of 2 and way 1 an age of 30, so the newer way  |          | (Pachanga-PME Interface Specification,   | victim after many allocations              |
|      | 1 is evicted. The newer record is the victim   |          | section 3.4).                            | (``make model-test``).                     |
|      | about as often as the older one.               |          |                                          |                                            |
+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
| S6   | The top's IR drop is solved without the lanes' | Medium   | None in the configuration. The top's     | Run T40's sign-off run after the lane's    |
|      | current. A top sign-off run that reads the     |          | sign-off run counts each lane at the     | run on L20 (72.7 mA per lane), and         |
|      | lane's folder while the lane's own run has     |          | power of the lane's own sign-off run,    | ``make ir-spread`` on it (321.3 mA in all, |
|      | emptied it counts each lane at 0 mW and passes |          | which must have passed on the same GDS   | 1.038% on VDD and 0.893% on VSS).          |
|      | at 0.92%, although the four lanes draw most of |          | and RTL, and ``make signoff`` runs the   |                                            |
|      | the engine's current through the top's grid.   |          | lane's first. ``make ir-spread`` reads   |                                            |
|      |                                                |          | the same lane figure.                    |                                            |
+------+------------------------------------------------+----------+------------------------------------------+--------------------------------------------+
