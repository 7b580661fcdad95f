// Ethernet, VLAN, PPPoE and PPP parse of the issued header, with key and frame class.
module pse_parser
  import pse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // ISSUED ITEM
  input  logic                     issue_frame,
  input  logic                     issue_refresh,
  input  logic                     issue_open,
  input  logic                     issue_cfg,
  input  logic                     issue_cfg_accept,
  input  logic [ENTRY_W-1:0]       issue_entry,
  input  logic [SEQ_W-1:0]         issue_seq,
  input  logic [TIME_W-1:0]        issue_time,
  input  logic [INDEX_W-1:0]       issue_refresh_index,
  input  logic [8*PARSE_BYTES-1:0] issue_window,
  input  logic [LEN_W-1:0]         issue_len,
  input  logic [PORT_W-1:0]        issue_port,

  // ITEM IN LOOKUP CYCLE
  output logic                     item_frame,
  output logic                     item_refresh,
  output frame_class_t             item_class,
  output logic                     item_cfg_accept,
  output logic [ENTRY_W-1:0]       item_entry,
  output logic [SEQ_W-1:0]         item_seq,
  output logic [TIME_W-1:0]        item_time,
  output logic [INDEX_W-1:0]       item_refresh_index,
  output logic [LEN_W-1:0]         item_len,
  output logic [LEN_W-1:0]         item_info_len,
  output logic [PORT_W-1:0]        item_port,
  output logic [1:0]               item_tags,
  output logic [15:0]              item_protocol,
  output logic [15:0]              item_session_id,
  output logic [11:0]              item_outer_vid,
  output logic [11:0]              item_inner_vid,

  // LOOKUP
  output logic                     lk_valid,
  output logic [KEY_W-1:0]         lk_key,

  // CONFIGURATION REQUEST
  output logic                     cfg_start,
  output logic [7:0]               cfg_opcode,
  output logic [7:0]               cfg_flags,
  output logic [15:0]              cfg_tag,
  output logic [INDEX_W-1:0]       cfg_index,
  output logic [LEN_W-1:0]         cfg_mru,
  output logic [15:0]              cfg_rate,
  output logic [BURST_W-1:0]       cfg_burst,
  output logic [TIME_W-1:0]        cfg_time
);

  localparam int LAST_BYTE = PARSE_FIRST_BYTE + PARSE_BYTES - 1;

  // HEADER BYTES
  logic [7:0] b [PARSE_FIRST_BYTE:LAST_BYTE];

  always_comb begin
    for (int i = PARSE_FIRST_BYTE; i <= LAST_BYTE; i++) begin
      b[i] = issue_window[8 * (LAST_BYTE - i) +: 8];
    end
  end

  // VLAN TAGS
  logic [15:0] type_0;
  logic [15:0] type_1;
  logic [15:0] type_2;
  logic        tag_0;
  logic        tag_1;
  logic        tag_2;

  function automatic logic is_tag(input logic [15:0] ethertype);
    return ethertype == ETH_VLAN || ethertype == ETH_QINQ || ethertype == ETH_QINQ_OLD;
  endfunction

  assign type_0 = {b[12], b[13]};
  assign type_1 = {b[16], b[17]};
  assign type_2 = {b[20], b[21]};
  assign tag_0  = is_tag(type_0);
  assign tag_1  = tag_0 & is_tag(type_1);
  assign tag_2  = tag_1 & is_tag(type_2);

  // PPPOE HEADER
  // The PPPoE header starts at byte 14, 18 or 22, after zero, one or two tags.
  logic [7:0]  pppoe [9];
  logic [15:0] ethertype;
  logic [15:0] session_id;
  logic [11:0] outer_vid;
  logic [11:0] inner_vid;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      if (tag_1) begin
        pppoe[k] = b[22 + k];
      end else if (tag_0) begin
        pppoe[k] = b[18 + k];
      end else begin
        pppoe[k] = b[14 + k];
      end
    end
  end

  assign ethertype  = tag_1 ? type_2 : tag_0 ? type_1 : type_0;
  assign session_id = {pppoe[2], pppoe[3]};
  assign outer_vid  = tag_0 ? {b[14][3:0], b[15]} : '0;
  assign inner_vid  = tag_1 ? {b[18][3:0], b[19]} : '0;

  // KEY
  // A configuration frame carries its request key in bytes 20 to 31.
  logic [KEY_W-1:0] frame_key;
  logic [KEY_W-1:0] request_key;

  assign frame_key   = {b[6], b[7], b[8], b[9], b[10], b[11], session_id, outer_vid, inner_vid};
  assign request_key = {b[20], b[21], b[22], b[23], b[24], b[25], b[26], b[27],
                        b[28][3:0], b[29], b[30][3:0], b[31]};

  // PARSE REGISTERS
  logic                   parse_clk;
  logic                   p_frame;
  logic                   p_refresh;
  logic                   p_cfg;
  logic                   p_tags_3;
  logic [1:0]             p_tags;
  logic [15:0]            p_ethertype;
  logic [7:0]             p_version;
  logic [7:0]             p_code;
  logic [15:0]            p_protocol;
  logic [7:0]             p_lcp_code;
  logic [LEN_W-1:0]       p_len;

  // The gate is open in every cycle in which an item may issue, not only in
  // those that issue, so that its enable comes straight from a register. No
  // item issues in the cycle after another, so the gate is shut then.
  pse_clock_gate u_gate_parse (
    .clk     (clk),
    .enable  (issue_open),
    .scan_en (scan_en),
    .gclk    (parse_clk)
  );

  // Items are issued at least two cycles apart, so these registers hold an
  // item through its lookup cycle as well, and the outputs use them directly.
  always_ff @(posedge parse_clk) begin
    p_cfg              <= issue_cfg;
    item_cfg_accept    <= issue_cfg_accept;
    item_entry         <= issue_entry;
    item_seq           <= issue_seq;
    item_time          <= issue_time;
    item_refresh_index <= issue_refresh_index;
    item_port          <= issue_port;
    p_len              <= issue_len;
    p_tags_3           <= tag_2;
    p_tags             <= {tag_1, tag_0 & ~tag_1};
    p_ethertype        <= ethertype;
    p_version          <= pppoe[0];
    p_code             <= pppoe[1];
    p_protocol         <= {pppoe[6], pppoe[7]};
    p_lcp_code         <= pppoe[8];
    lk_key             <= issue_cfg ? request_key : frame_key;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p_frame   <= 1'b0;
      p_refresh <= 1'b0;
    end else begin
      p_frame   <= issue_frame;
      p_refresh <= issue_refresh;
    end
  end

  // CONFIGURATION FIELDS
  logic       cfg_clk;
  logic       cfg_load;
  logic [2:0] cfg_bits;                // clear, police, block

  assign cfg_load = issue_cfg_accept;

  pse_clock_gate u_gate_cfg (
    .clk     (clk),
    .enable  (cfg_load),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_opcode <= b[14];
    cfg_bits   <= b[15][2:0];
    cfg_tag    <= {b[16], b[17]};
    cfg_index  <= {b[18][2:0], b[19]};
    cfg_mru    <= {b[32][5:0], b[33]};
    cfg_rate   <= {b[34], b[35]};
    cfg_burst  <= {b[36][3:0], b[37]};
  end

  assign cfg_flags = {5'b00000, cfg_bits};
  assign cfg_time  = item_time;

  // FRAME CLASS
  logic             discovery;
  logic             session;
  logic             not_pppoe;
  logic             runt;
  logic             malformed;
  logic             lcp_echo;
  logic [LEN_W-1:0] header_len;
  frame_class_t     frame_class;

  assign discovery  = p_ethertype == ETH_PPPOE_D;
  assign session    = p_ethertype == ETH_PPPOE_S;
  assign not_pppoe  = p_tags_3 | ~(discovery | session);
  assign header_len = LEN_W'(22) + LEN_W'({p_tags, 2'b00});
  assign runt       = p_len < header_len;
  assign malformed  = p_version != 8'h11 | (session & (p_code != 8'h00 | runt));
  assign lcp_echo   = p_protocol == PPP_LCP && (p_lcp_code == 8'd9 || p_lcp_code == 8'd10);

  always_comb begin
    if (p_cfg) begin
      frame_class = CLASS_CONFIG;
    end else if (not_pppoe) begin
      frame_class = CLASS_NOT_PPPOE;
    end else if (malformed) begin
      frame_class = CLASS_MALFORMED;
    end else if (discovery) begin
      frame_class = CLASS_DISCOVERY;
    end else if (lcp_echo) begin
      frame_class = CLASS_LCP_ECHO;
    end else if (p_protocol[15]) begin
      frame_class = CLASS_CONTROL;
    end else begin
      frame_class = CLASS_DATA;
    end
  end

  // CLASS REGISTERS
  logic class_clk;
  logic pppoe_class;

  pse_clock_gate u_gate_class (
    .clk     (clk),
    .enable  (p_frame),
    .scan_en (scan_en),
    .gclk    (class_clk)
  );

  always_ff @(posedge class_clk) begin
    item_class    <= frame_class;
    item_info_len <= p_len - header_len;
    item_protocol <= ~p_cfg & ~not_pppoe & session ? p_protocol : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      item_frame   <= 1'b0;
      item_refresh <= 1'b0;
      lk_valid     <= 1'b0;
      cfg_start    <= 1'b0;
    end else begin
      item_frame   <= p_frame;
      item_refresh <= p_refresh;
      lk_valid     <= p_frame & ~p_cfg & ~not_pppoe & ~malformed;
      cfg_start    <= p_frame & p_cfg & item_cfg_accept;
    end
  end

  // ITEM FIELDS
  assign pppoe_class     = item_class != CLASS_CONFIG && item_class != CLASS_NOT_PPPOE;
  assign item_len        = p_len;
  assign item_tags       = p_tags;
  assign item_session_id = pppoe_class ? lk_key[39:24] : '0;
  assign item_outer_vid  = item_class != CLASS_CONFIG ? lk_key[23:12] : '0;
  assign item_inner_vid  = item_class != CLASS_CONFIG ? lk_key[11:0] : '0;

endmodule
