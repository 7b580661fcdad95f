// Two-way cuckoo table in eight banks with a stash in flops, cleared after each core reset.
module pse_lookup
  import pse_pkg::*;
#(
  parameter int STASH_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // LOOKUP
  input  logic                   lk_valid,
  input  logic [KEY_W-1:0]       lk_key,
  output logic                   lk_hit,
  output logic [INDEX_W-1:0]     lk_index,
  output logic                   clear_busy,

  // MAINTENANCE
  input  logic                   table_lookup,          // look up lk_key for configuration
  input  logic [1:0]             table_read,            // per way, bucket at table_address
  input  logic [9:0]             table_address,
  input  logic [1:0]             table_write,           // per way, into the bucket last read
  input  logic                   table_slot,
  input  logic [SLOT_W-1:0]      table_entry,
  input  logic                   stash_insert,          // table_entry into the lowest free entry
  input  logic [STASH_DEPTH-1:0] stash_remove,
  output logic [BUCKET_W-1:0]    bucket_way0,
  output logic [BUCKET_W-1:0]    bucket_way1,
  output logic [9:0]             bucket_address_way0,
  output logic [9:0]             bucket_address_way1,
  output logic [3:0]             slot_hit,              // way 1 slot 1 down to way 0 slot 0
  output logic [STASH_DEPTH-1:0] stash_hit,
  output logic [4:0]             stash_used
);

  localparam int WORD_W     = 256;
  localparam int CANDIDATES = 4 + STASH_DEPTH;

  // BUCKET HASHES
  logic [1:0][9:0] hash;
  logic            lookup;

  pse_bucket_hash #(
    .POLYNOMIAL (CRC_POLY_WAY0)
  ) u_hash_way0 (
    .key    (lk_key),
    .bucket (hash[0])
  );

  pse_bucket_hash #(
    .POLYNOMIAL (CRC_POLY_WAY1)
  ) u_hash_way1 (
    .key    (lk_key),
    .bucket (hash[1])
  );

  assign lookup = lk_valid | table_lookup;

  // TABLE CLEAR
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b1;
      clear_row  <= '0;
    end else if (clear_busy) begin
      clear_busy <= clear_row != 8'hFF;
      clear_row  <= clear_row + 8'd1;
    end
  end

  // BANK ACCESS
  logic [1:0][3:0]             bank_enable;
  logic [1:0]                  bank_write;
  logic [1:0][7:0]             bank_row;
  logic [1:0][WORD_W-1:0]      bank_wdata;
  logic [1:0][3:0][WORD_W-1:0] bank_rdata;
  logic [1:0][BUCKET_W-1:0]    bucket;
  logic [1:0][9:0]             bucket_address;

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic                table_owned;
    logic [7:0]          table_row;
    logic [3:0]          table_enable;
    logic                reading;
    logic                read_done;          // read data on the bank outputs
    logic [1:0]          read_bank;
    logic [7:0]          read_row;
    logic [BUCKET_W-1:0] merged;
    logic [BUCKET_W-1:0] selected;
    logic [BUCKET_W-1:0] bucket_q;
    logic                bucket_clk;

    // address and enables
    // The hash passes one mux on its way to the macros. The mux select and every
    // other source come from registers, to keep the hash cycle short.
    assign table_owned = clear_busy | table_read[w] | table_write[w];

    assign table_row = clear_busy     ? clear_row
                     : table_write[w] ? read_row
                     :                  table_address[7:0];

    assign bank_row[w] = table_owned ? table_row : hash[w][7:0];

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign table_enable[b]   = clear_busy
                               | (table_read[w] & (table_address[9:8] == 2'(b)))
                               | (table_write[w] & (read_bank == 2'(b)));
      assign bank_enable[w][b] = table_enable[b] | (lookup & (hash[w][9:8] == 2'(b)));
    end

    assign bank_write[w] = clear_busy | table_write[w];

    // write data
    always_comb begin
      merged = bucket_q;
      if (table_slot) begin
        merged[BUCKET_W-1:SLOT_W] = table_entry;
      end else begin
        merged[SLOT_W-1:0] = table_entry;
      end
    end

    assign bank_wdata[w] = clear_busy ? '0 : {{(WORD_W - BUCKET_W){1'b0}}, merged};

    // read address
    assign reading = lookup | table_read[w];

    always_ff @(posedge clk) begin
      if (reading) begin
        read_bank <= lookup ? hash[w][9:8] : table_address[9:8];
        read_row  <= bank_row[w];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_done <= 1'b0;
      end else begin
        read_done <= reading;
      end
    end

    // bank select
    // Banks that were not read drive unknown data, so each bank output is masked
    // by its select before the OR.
    assign selected = (bank_rdata[w][0][BUCKET_W-1:0] & {BUCKET_W{read_bank == 2'd0}})
                    | (bank_rdata[w][1][BUCKET_W-1:0] & {BUCKET_W{read_bank == 2'd1}})
                    | (bank_rdata[w][2][BUCKET_W-1:0] & {BUCKET_W{read_bank == 2'd2}})
                    | (bank_rdata[w][3][BUCKET_W-1:0] & {BUCKET_W{read_bank == 2'd3}});

    pse_clock_gate u_gate_bucket (
      .clk     (clk),
      .enable  (read_done),
      .scan_en (scan_en),
      .gclk    (bucket_clk)
    );

    always_ff @(posedge bucket_clk) begin
      if (read_done) begin
        bucket_q <= selected;
      end
    end

    assign bucket[w]         = bucket_q;
    assign bucket_address[w] = {read_bank, read_row};
  end

  // BANKS
  pse_bank_ram u_bank_w0_b0 (
    .clk   (clk),
    .ce    (bank_enable[0][0]),
    .we    (bank_write[0]),
    .addr  (bank_row[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0][0])
  );

  pse_bank_ram u_bank_w0_b1 (
    .clk   (clk),
    .ce    (bank_enable[0][1]),
    .we    (bank_write[0]),
    .addr  (bank_row[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0][1])
  );

  pse_bank_ram u_bank_w0_b2 (
    .clk   (clk),
    .ce    (bank_enable[0][2]),
    .we    (bank_write[0]),
    .addr  (bank_row[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0][2])
  );

  pse_bank_ram u_bank_w0_b3 (
    .clk   (clk),
    .ce    (bank_enable[0][3]),
    .we    (bank_write[0]),
    .addr  (bank_row[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0][3])
  );

  pse_bank_ram u_bank_w1_b0 (
    .clk   (clk),
    .ce    (bank_enable[1][0]),
    .we    (bank_write[1]),
    .addr  (bank_row[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1][0])
  );

  pse_bank_ram u_bank_w1_b1 (
    .clk   (clk),
    .ce    (bank_enable[1][1]),
    .we    (bank_write[1]),
    .addr  (bank_row[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1][1])
  );

  pse_bank_ram u_bank_w1_b2 (
    .clk   (clk),
    .ce    (bank_enable[1][2]),
    .we    (bank_write[1]),
    .addr  (bank_row[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1][2])
  );

  pse_bank_ram u_bank_w1_b3 (
    .clk   (clk),
    .ce    (bank_enable[1][3]),
    .we    (bank_write[1]),
    .addr  (bank_row[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1][3])
  );

  assign bucket_way0         = bucket[0];
  assign bucket_way1         = bucket[1];
  assign bucket_address_way0 = bucket_address[0];
  assign bucket_address_way1 = bucket_address[1];

  // LOOKUP KEY
  // Lookups are at least two cycles apart, so one key register serves both the
  // bank read and the compare cycle of each lookup.
  logic [KEY_W-1:0] key;
  logic             key_clk;
  logic [1:0]       lookup_stage;        // bank read, compare

  pse_clock_gate u_gate_key (
    .clk     (clk),
    .enable  (lookup),
    .scan_en (scan_en),
    .gclk    (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (lookup) begin
      key <= lk_key;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_stage <= '0;
    end else begin
      lookup_stage <= {lookup_stage[0], lookup};
    end
  end

  // STASH
  logic [STASH_DEPTH-1:0]              stash_valid;
  logic [STASH_DEPTH-1:0]              stash_free;
  logic [STASH_DEPTH-1:0]              stash_load;
  logic [STASH_DEPTH-1:0]              stash_match;
  logic [STASH_DEPTH-1:0][INDEX_W-1:0] stash_index;

  assign stash_free = ~stash_valid;
  assign stash_load = stash_insert ? stash_free & (~stash_free + STASH_DEPTH'(1)) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      stash_valid <= '0;
    end else begin
      stash_valid <= (stash_valid | stash_load) & ~stash_remove;
    end
  end

  for (genvar j = 0; j < STASH_DEPTH; j++) begin : g_stash
    logic [KEY_W-1:0]   entry_key;
    logic [INDEX_W-1:0] entry_index;
    logic               entry_clk;

    pse_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (stash_load[j]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (stash_load[j]) begin
        entry_key   <= table_entry[KEY_W-1:0];
        entry_index <= table_entry[KEY_W +: INDEX_W];
      end
    end

    assign stash_match[j] = stash_valid[j] & (entry_key == key);
    assign stash_index[j] = entry_index;
  end

  always_comb begin
    stash_used = '0;
    for (int j = 0; j < STASH_DEPTH; j++) begin
      stash_used = stash_used + {4'd0, stash_valid[j]};
    end
  end

  // SLOT COMPARE
  logic [3:0]              slot_match;
  logic [3:0][INDEX_W-1:0] slot_index;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    localparam int BASE = (s % 2) * SLOT_W;

    assign slot_match[s] = bucket[s / 2][BASE + SLOT_W - 1]
                         & (bucket[s / 2][BASE +: KEY_W] == key);
    assign slot_index[s] = bucket[s / 2][BASE + KEY_W +: INDEX_W];
  end

  // HIT MERGE
  // At most one candidate matches, so the index is a plain AND-OR over all of them.
  logic [CANDIDATES-1:0]              match;
  logic [CANDIDATES-1:0][INDEX_W-1:0] candidate_index;
  logic [INDEX_W-1:0][CANDIDATES-1:0] index_terms;
  logic [INDEX_W-1:0]                 match_index;

  assign match           = {stash_match, slot_match};
  assign candidate_index = {stash_index, slot_index};

  for (genvar i = 0; i < INDEX_W; i++) begin : g_index
    for (genvar c = 0; c < CANDIDATES; c++) begin : g_term
      assign index_terms[i][c] = match[c] & candidate_index[c][i];
    end
    assign match_index[i] = |index_terms[i];
  end

  always_ff @(posedge clk) begin
    lk_hit    <= lookup_stage[1] & (|match);
    lk_index  <= match_index & {INDEX_W{lookup_stage[1]}};
    slot_hit  <= slot_match & {4{lookup_stage[1]}};
    stash_hit <= stash_match & {STASH_DEPTH{lookup_stage[1]}};
  end

endmodule
