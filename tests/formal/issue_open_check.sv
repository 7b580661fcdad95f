// Issue window of the parser's clock gate against the issue strobes.
module issue_open_check
  import pse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     hdr_valid,
  input  logic [HDR_W-1:0]         hdr_data,
  input  logic [LEN_W-1:0]         hdr_len,
  input  logic [PORT_W-1:0]        hdr_port,
  input  logic                     clear_busy,
  input  logic [TIME_W-1:0]        refill_time,
  input  logic [3:0]               verdict_room,
  input  logic                     punt_room_ok,
  input  logic                     response_busy,
  input  logic                     cfg_done,
  input  logic                     release_a_valid,
  input  logic [ENTRY_W-1:0]       release_a_entry,
  input  logic                     release_b_valid,
  input  logic [ENTRY_W-1:0]       release_b_entry,
  input  logic [ENTRY_W-1:0]       copy_entry,
  input  logic                     copy_low
);

  logic                     hdr_credit;
  logic                     frame_issued;
  logic                     cfg_reserve;
  logic [15:0]              cfg_drops;
  logic [BEAT_W-1:0]        copy_data;
  logic                     issue_frame;
  logic                     issue_refresh;
  logic                     issue_open;
  logic                     issue_cfg;
  logic                     issue_cfg_accept;
  logic [ENTRY_W-1:0]       issue_entry;
  logic [SEQ_W-1:0]         issue_seq;
  logic [TIME_W-1:0]        issue_time;
  logic [INDEX_W-1:0]       issue_refresh_index;
  logic [8*PARSE_BYTES-1:0] issue_window;
  logic [LEN_W-1:0]         issue_len;
  logic [PORT_W-1:0]        issue_port;

  pse_ingress dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .hdr_valid           (hdr_valid),
    .hdr_data            (hdr_data),
    .hdr_len             (hdr_len),
    .hdr_port            (hdr_port),
    .hdr_credit          (hdr_credit),
    .clear_busy          (clear_busy),
    .refill_time         (refill_time),
    .verdict_room        (verdict_room),
    .frame_issued        (frame_issued),
    .punt_room_ok        (punt_room_ok),
    .response_busy       (response_busy),
    .cfg_reserve         (cfg_reserve),
    .cfg_done            (cfg_done),
    .cfg_drops           (cfg_drops),
    .release_a_valid     (release_a_valid),
    .release_a_entry     (release_a_entry),
    .release_b_valid     (release_b_valid),
    .release_b_entry     (release_b_entry),
    .copy_entry          (copy_entry),
    .copy_low            (copy_low),
    .copy_data           (copy_data),
    .issue_frame         (issue_frame),
    .issue_refresh       (issue_refresh),
    .issue_open          (issue_open),
    .issue_cfg           (issue_cfg),
    .issue_cfg_accept    (issue_cfg_accept),
    .issue_entry         (issue_entry),
    .issue_seq           (issue_seq),
    .issue_time          (issue_time),
    .issue_refresh_index (issue_refresh_index),
    .issue_window        (issue_window),
    .issue_len           (issue_len),
    .issue_port          (issue_port)
  );

  // HISTORY
  // Properties count from the first cycle after a reset. A configuration
  // operation runs from its accepted issue until cfg_done.
  logic reset_seen = 1'b0;
  logic stepped = 1'b0;
  logic issued_last;
  logic config_running;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
    stepped    <= 1'b1;
    if (rst) begin
      issued_last    <= 1'b0;
      config_running <= 1'b0;
    end else begin
      issued_last    <= issue_frame | issue_refresh;
      config_running <= (config_running & ~cfg_done) | issue_cfg_accept;
    end
  end

  // PROPERTIES
  // The window register follows the issue registers from any state, so the
  // equality needs no reset and reaches a late refresh timer at once.
  always_comb begin
    if (stepped) begin
      assert (issue_open == (dut.gap_ok & ~dut.hold & (dut.head_valid | dut.refresh_pending)));
    end
    if (reset_seen && !rst) begin
      if (issue_frame || issue_refresh) begin
        assert (issue_open);                      // every issue loads the parse registers
      end
      if (issued_last) begin
        assert (!issue_open);                     // they hold through the lookup cycle
      end
      if (config_running) begin
        assert (!issue_open);                     // and through a configuration operation
      end
    end
  end

endmodule
