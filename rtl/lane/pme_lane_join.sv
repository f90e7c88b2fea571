// =============================================================================
// pme_lane_join.sv
// Offset join over two record ways
// =============================================================================

module pme_lane_join
  import pme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        macro_hold,
  input  logic        init_active,
  input  logic [6:0]  init_set,

  // Hit queue head
  input  logic        head_valid,
  input  logic [57:0] head_hit,
  output logic        head_pop,

  // Candidate FIFO
  input  logic [2:0]  cand_fill,
  input  logic        cand_send,
  output logic        cand_write,
  output logic [63:0] cand_data,

  output logic        eviction,
  output logic        busy
);

  // ---------------------------------------------------------------------------
  // J0: set index, FIFO room, way read
  // ---------------------------------------------------------------------------

  // Hit layout: flow, signature, anchor, piece index, count field, piece offset
  logic [11:0] head_flow;
  logic [9:0]  head_signature;
  logic [23:0] head_anchor;
  logic [2:0]  head_count;
  logic [6:0]  head_set;

  assign head_flow      = head_hit[57:46];
  assign head_signature = head_hit[45:36];
  assign head_anchor    = head_hit[35:12];
  assign head_count     = head_hit[8:6];
  assign head_set       = join_set(head_flow, head_signature, head_anchor);

  // A hit enters J1 only if its candidate is sure of a FIFO entry, counting
  // the hit already in J1, so that J1 itself never waits.
  logic [3:0] fill_ahead;
  logic       room;
  logic       read_ways;

  assign fill_ahead = {1'b0, cand_fill} + {3'b000, busy} - {3'b000, cand_send};
  assign room       = fill_ahead < 4'(LANE_CAND_DEPTH);
  assign head_pop   = head_valid & room & ~init_active;
  assign read_ways  = head_pop & (head_count != 3'd0);

  // ---------------------------------------------------------------------------
  // J1 registers
  // ---------------------------------------------------------------------------

  logic        j1_valid;
  logic [11:0] j1_flow;
  logic [9:0]  j1_signature;
  logic [23:0] j1_anchor;
  logic [2:0]  j1_index;
  logic [2:0]  j1_count;
  logic [5:0]  j1_offset;
  logic [6:0]  j1_set;
  logic        forward0;
  logic        forward1;
  logic [63:0] last_record;
  logic [6:0]  sequence_number;

  logic        write0;
  logic        write1;
  logic        allocate;
  logic        complete;
  logic [63:0] record;

  always_ff @(posedge clk) begin
    if (!rst_n)
      j1_valid <= 1'b0;
    else
      j1_valid <= head_pop;
  end

  // The way written at this edge returns its old word to a read of the same
  // set, so the written record is kept and replaces that way's read data.
  always_ff @(posedge clk) begin
    j1_flow      <= head_flow;
    j1_signature <= head_signature;
    j1_anchor    <= head_anchor;
    j1_index     <= head_hit[11:9];
    j1_count     <= head_count;
    j1_offset    <= head_hit[5:0];
    j1_set       <= head_set;
    forward0     <= write0 & (head_set == j1_set);
    forward1     <= write1 & (head_set == j1_set);
    last_record  <= record;
  end

  // ---------------------------------------------------------------------------
  // Ways
  // ---------------------------------------------------------------------------

  logic [63:0] way0_data;
  logic [63:0] way1_data;
  logic [63:0] write_data;
  logic [6:0]  write_set;
  logic        way0_write;
  logic        way1_write;

  // Reset clear writes zero to both ways
  assign write_data = {64{~init_active}} & record;
  assign write_set  = init_active ? init_set : j1_set;
  assign way0_write = init_active | write0;
  assign way1_write = init_active | write1;

  pme_regfile u_way0 (
    .clk          (clk),
    .hold         (macro_hold),
    .read_enable  (read_ways),
    .read_addr    (head_set),
    .rdata        (way0_data),
    .write_enable (way0_write),
    .write_addr   (write_set),
    .wdata        (write_data)
  );

  pme_regfile u_way1 (
    .clk          (clk),
    .hold         (macro_hold),
    .read_enable  (read_ways),
    .read_addr    (head_set),
    .rdata        (way1_data),
    .write_enable (way1_write),
    .write_addr   (write_set),
    .wdata        (write_data)
  );

  // ---------------------------------------------------------------------------
  // J1: match, merge, completion
  // ---------------------------------------------------------------------------

  // The count field of a matching record equals the hit's own
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] stored0;
  logic [63:0] stored1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [46:0] key;
  logic        match0;
  logic        match1;
  logic [7:0]  index_bit;
  logic [7:0]  unused_bits;
  logic        full0;
  logic        full1;
  logic        multi_piece;

  assign stored0 = forward0 ? last_record : way0_data;
  assign stored1 = forward1 ? last_record : way1_data;

  assign key    = {1'b1, j1_flow, j1_signature, j1_anchor};
  assign match0 = stored0[63:17] == key;
  assign match1 = stored1[63:17] == key;

  // Completion is tested per way beside the compare, so that only an AND-OR
  // with the match bits follows it.
  assign index_bit   = 8'd1 << j1_index;
  assign unused_bits = 8'hFE << j1_count;
  assign full0       = &(stored0[16:9] | index_bit | unused_bits);
  assign full1       = &(stored1[16:9] | index_bit | unused_bits);
  assign multi_piece = j1_count != 3'd0;

  assign complete = j1_valid & (~multi_piece | (match0 & full0) | (match1 & full1));

  // ---------------------------------------------------------------------------
  // J1: victim and write-back
  // ---------------------------------------------------------------------------

  logic       older1;
  logic       victim1;
  logic [7:0] bitmap;
  logic [5:0] stamp;
  logic [5:0] next_stamp0;
  logic [5:0] next_stamp1;
  logic       record_valid;

  // Stamps count per set. A new record takes the other way's stamp plus one,
  // so of two valid records the older is the one whose stamp is one behind.
  assign next_stamp0 = stored0[5:0] + 6'd1;
  assign next_stamp1 = stored1[5:0] + 6'd1;
  assign older1      = next_stamp1 == stored0[5:0];

  // Victim is an invalid way, else the older record, way 0 otherwise
  assign victim1 = stored0[63] & (~stored1[63] | older1);

  assign allocate = j1_valid & multi_piece & ~match0 & ~match1;
  assign write0   = j1_valid & multi_piece & (match0 | (~match1 & ~victim1));
  assign write1   = j1_valid & multi_piece & ~match0 & (match1 | victim1);
  assign eviction = allocate & stored0[63] & stored1[63];

  assign bitmap = ({8{match0}} & stored0[16:9]) | ({8{match1}} & stored1[16:9]) | index_bit;

  assign stamp = match0 ? stored0[5:0] : match1 ? stored1[5:0] : victim1 ? next_stamp0 : next_stamp1;

  // A completed record goes back invalid. The valid bit is formed apart from
  // the candidate write, which drives the FIFO and counters.
  assign record_valid = ~((match0 & full0) | (match1 & full1));
  assign record       = {record_valid, j1_flow, j1_signature, j1_anchor, bitmap, j1_count, stamp};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else begin
      if (complete)
        sequence_number <= sequence_number + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate
  // ---------------------------------------------------------------------------

  assign cand_write = complete;
  assign cand_data  = {j1_anchor, j1_flow, j1_signature, flow_lane(j1_flow), j1_offset, j1_count, sequence_number};
  assign busy       = j1_valid;

endmodule
