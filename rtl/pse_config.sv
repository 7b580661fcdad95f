// Configuration operations on the session table, the session state and the block statistics.
module pse_config
  import pse_pkg::*;
#(
  parameter int STASH_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // REQUEST
  input  logic                   cfg_start,
  input  logic [7:0]             cfg_opcode,
  input  logic [7:0]             cfg_flags,
  input  logic [15:0]            cfg_tag,
  input  logic [INDEX_W-1:0]     cfg_index,
  input  logic [LEN_W-1:0]       cfg_mru,
  input  logic [15:0]            cfg_rate,
  input  logic [11:0]            cfg_burst,
  input  logic [TIME_W-1:0]      cfg_time,
  input  logic [KEY_W-1:0]       lk_key,

  // TABLE
  input  logic                   lk_hit,
  input  logic [INDEX_W-1:0]     lk_index,
  input  logic [3:0]             slot_hit,
  input  logic [STASH_DEPTH-1:0] stash_hit,
  input  logic [BUCKET_W-1:0]    bucket_way0,
  input  logic [BUCKET_W-1:0]    bucket_way1,
  input  logic [9:0]             bucket_address_way0,
  input  logic [9:0]             bucket_address_way1,
  input  logic [4:0]             stash_used,
  output logic                   table_lookup,
  output logic [1:0]             table_read,
  output logic [9:0]             table_address,
  output logic [1:0]             table_write,
  output logic                   table_slot,
  output logic [SLOT_W-1:0]      table_entry,
  output logic                   stash_insert,
  output logic [STASH_DEPTH-1:0] stash_remove,

  // SESSION STATE
  output logic                   cs_valid,
  output logic [1:0]             cs_op,
  output logic                   cs_clear,
  output logic [INDEX_W-1:0]     cs_index,
  output logic [LEN_W-1:0]       cs_mru,
  output logic [15:0]            cs_rate,
  output logic [11:0]            cs_burst,
  output logic                   cs_police,
  output logic                   cs_block,
  output logic [TIME_W-1:0]      cs_time,
  input  logic                   sc_valid,
  input  logic [31:0]            sc_packets,
  input  logic [39:0]            sc_bytes,
  input  logic [31:0]            punt_drops,
  input  logic [15:0]            cfg_drops,

  // RESPONSE
  output logic                   cfg_done,
  output logic [7:0]             rsp_opcode,
  output logic [7:0]             rsp_status,
  output logic [15:0]            rsp_tag,
  output logic [INDEX_W-1:0]     rsp_index,
  output logic [1:0]             rsp_location,
  output logic [3:0]             rsp_moves,
  output logic [31:0]            rsp_packets,
  output logic [39:0]            rsp_bytes,
  output logic [31:0]            rsp_punt_drops,
  output logic [15:0]            rsp_cfg_drops,
  output logic [4:0]             rsp_stash_used
);

  localparam int HAND_W = KEY_W + INDEX_W;

  typedef enum logic [2:0] {
    IDLE,
    READ,       // request key read from both ways
    MATCH,      // request key compared
    DECIDE,     // first step of an insert or delete
    ISSUE,      // table commands on the port
    FETCH,      // bucket of the displaced entry read
    CHECK,      // free slot, next move or stash
    SESSION     // state access in the session pipeline
  } state_t;

  state_t state;

  // REQUEST
  logic                 table_operation;
  logic                 session_operation;
  logic                 known_operation;
  logic [7:0]           request_opcode;
  logic [15:0]          request_tag;
  logic                 op_delete;
  logic                 op_counters;
  logic                 op_stats;
  logic                 request_clk;

  assign table_operation   = cfg_opcode == OP_INSERT || cfg_opcode == OP_DELETE;
  assign session_operation = cfg_opcode == OP_WRITE_PARAMS || cfg_opcode == OP_READ_COUNTERS;
  assign known_operation   = table_operation || session_operation || cfg_opcode == OP_READ_STATS;

  assign table_lookup = cfg_start & table_operation;

  pse_clock_gate u_gate_request (
    .clk     (clk),
    .enable  (cfg_start),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (cfg_start) begin
      request_opcode <= cfg_opcode;
      request_tag    <= cfg_tag;
      op_delete      <= cfg_opcode == OP_DELETE;
      op_counters    <= cfg_opcode == OP_READ_COUNTERS;
      op_stats       <= cfg_opcode == OP_READ_STATS;
      cs_op          <= cfg_opcode == OP_WRITE_PARAMS ? SOP_WRITE_PARAMS : SOP_READ_COUNTERS;
      cs_clear       <= cfg_flags[0];
      cs_police      <= cfg_flags[1];
      cs_block       <= cfg_flags[2];
      cs_index       <= cfg_index;
      cs_mru         <= cfg_mru;
      cs_rate        <= cfg_rate;
      cs_burst       <= cfg_burst;
      cs_time        <= cfg_time;
    end
  end

  // ENTRY IN HAND
  logic                 way;                // way of the bucket being worked on
  logic                 final_step;         // the next ISSUE ends the operation
  logic [HAND_W-1:0]   hand;
  logic [HAND_W-1:0]   displaced;
  logic                 hand_load;
  logic                 hand_clk;

  // A move in way w always takes slot w, because w and the move count flip together.
  assign displaced = way ? bucket_way1[SLOT_W +: HAND_W] : bucket_way0[HAND_W-1:0];
  assign hand_load = cfg_start | (state == ISSUE & ~final_step);

  pse_clock_gate u_gate_hand (
    .clk     (clk),
    .enable  (hand_load),
    .scan_en (scan_en),
    .gclk    (hand_clk)
  );

  always_ff @(posedge hand_clk) begin
    if (hand_load) begin
      if (cfg_start) begin
        hand <= {cfg_index, lk_key};
      end else begin
        hand <= displaced;
      end
    end
  end

  // DISPLACED ENTRY HASHES
  logic [9:0] hash_way0;
  logic [9:0] hash_way1;

  pse_bucket_hash #(
    .POLYNOMIAL (CRC_POLY_WAY0)
  ) u_hash_way0 (
    .key    (bucket_way1[SLOT_W +: KEY_W]),
    .bucket (hash_way0)
  );

  pse_bucket_hash #(
    .POLYNOMIAL (CRC_POLY_WAY1)
  ) u_hash_way1 (
    .key    (bucket_way0[KEY_W-1:0]),
    .bucket (hash_way1)
  );

  // STEP DECISION
  logic       free_way0;
  logic       free_way1;
  logic       place;                // a free slot takes the entry in hand
  logic       place_way;
  logic       place_slot;
  logic [9:0] current_address;
  logic [1:0] hit_location;
  logic       stash_full;

  assign free_way0 = ~bucket_way0[SLOT_W-1] | ~bucket_way0[BUCKET_W-1];
  assign free_way1 = ~bucket_way1[SLOT_W-1] | ~bucket_way1[BUCKET_W-1];

  always_comb begin
    if (state == DECIDE) begin
      place     = free_way0 | free_way1;
      place_way = ~free_way0;
    end else begin
      place     = way ? free_way1 : free_way0;
      place_way = way;
    end
  end

  assign place_slot      = place_way ? bucket_way1[SLOT_W-1] : bucket_way0[SLOT_W-1];
  assign current_address = way ? bucket_address_way1 : bucket_address_way0;
  assign stash_full      = stash_used == 5'(STASH_DEPTH);

  assign hit_location = |slot_hit[1:0] ? LOC_WAY0
                      : |slot_hit[3:2] ? LOC_WAY1
                      :                  LOC_STASH;

  // SEQUENCE
  logic                 entry_valid;
  logic [3:0]           moves;
  logic [7:0]           status;
  logic [INDEX_W-1:0]   result_index;
  logic [1:0]           location;           // of the request key
  logic                 new_held;           // the request key is the entry in hand
  logic [9:0]           new_address;

  // The reset is applied last, so that only the control registers carry it.
  always_ff @(posedge clk) begin
    table_read   <= 2'b00;
    table_write  <= 2'b00;
    stash_insert <= 1'b0;
    stash_remove <= '0;
    cs_valid     <= 1'b0;

    case (state)
      IDLE: begin
        if (cfg_start) begin
          way          <= 1'b0;
          final_step   <= 1'b1;
          moves        <= '0;
          status       <= known_operation ? ST_OK : ST_BAD_OP;
          result_index <= cfg_opcode == OP_INSERT || session_operation ? cfg_index : '0;
          location     <= LOC_NONE;
          new_held     <= 1'b1;
          if (table_operation) begin
            state <= READ;
          end else if (session_operation) begin
            state    <= SESSION;
            cs_valid <= 1'b1;
          end else begin
            state <= ISSUE;
          end
        end
      end

      READ: begin
        state <= MATCH;
      end

      MATCH: begin
        state <= DECIDE;
      end

      DECIDE, CHECK: begin
        state      <= ISSUE;
        final_step <= 1'b1;
        if (state == DECIDE && op_delete) begin
          if (lk_hit) begin
            result_index <= lk_index;
            location     <= hit_location;
            table_write  <= {|slot_hit[3:2], |slot_hit[1:0]};
            table_slot   <= slot_hit[1] | slot_hit[3];
            entry_valid  <= 1'b0;
            stash_remove <= stash_hit;
          end else begin
            status <= ST_NOT_FOUND;
          end
        end else if (state == DECIDE && lk_hit) begin
          status       <= ST_KEY_PRESENT;
          result_index <= lk_index;
          location     <= hit_location;
        end else if (state == DECIDE && stash_full && !place) begin
          status       <= ST_TABLE_FULL;
          result_index <= '0;
        end else if (place) begin
          table_write[place_way] <= 1'b1;
          table_slot             <= place_slot;
          entry_valid            <= 1'b1;
          if (new_held) begin
            location <= {1'b0, place_way};
          end
        end else if (moves == 4'(MAX_MOVES)) begin
          stash_insert <= 1'b1;
          if (new_held) begin
            location <= LOC_STASH;
          end
        end else begin
          table_write[way]  <= 1'b1;
          table_slot        <= way;
          entry_valid       <= 1'b1;
          table_read[~way]  <= 1'b1;
          table_address     <= way ? hash_way0 : hash_way1;
          moves             <= moves + 4'd1;
          final_step        <= 1'b0;
          if (new_held) begin
            location    <= {1'b0, way};
            new_address <= current_address;
            new_held    <= 1'b0;
          end else if (location == {1'b0, way} && new_address == current_address) begin
            new_held <= 1'b1;
          end
        end
      end

      ISSUE: begin
        if (final_step) begin
          state <= IDLE;
        end else begin
          state <= FETCH;
          way   <= ~way;
        end
      end

      FETCH: begin
        state <= CHECK;
      end

      SESSION: begin
        if (sc_valid) begin
          state <= IDLE;
        end
      end
    endcase

    if (rst) begin
      state        <= IDLE;
      table_read   <= 2'b00;
      table_write  <= 2'b00;
      stash_insert <= 1'b0;
      stash_remove <= '0;
      cs_valid     <= 1'b0;
    end
  end

  assign table_entry = {entry_valid, hand};

  // RESPONSE
  assign cfg_done = (state == ISSUE & final_step) | (state == SESSION & sc_valid);

  assign rsp_opcode     = request_opcode;
  assign rsp_status     = status;
  assign rsp_tag        = request_tag;
  assign rsp_index      = result_index;
  assign rsp_location   = location;
  assign rsp_moves      = moves;
  assign rsp_packets    = op_counters ? sc_packets : '0;
  assign rsp_bytes      = op_counters ? sc_bytes : '0;
  assign rsp_punt_drops = op_stats ? punt_drops : '0;
  assign rsp_cfg_drops  = op_stats ? cfg_drops : '0;
  assign rsp_stash_used = op_stats ? stash_used : '0;

endmodule
