// Policer refill time, advanced by edges of the time reference.
module pse_timebase
  import pse_pkg::*;
(
  input  logic              tref_clk,
  input  logic              tref_rst,
  input  logic              clk,
  input  logic              rst,
  output logic [TIME_W-1:0] refill_time
);

  localparam int PRESCALE_W = $clog2(TICK_PERIODS);

  // TIME REFERENCE TOGGLE
  logic toggle;

  always_ff @(posedge tref_clk) begin
    if (tref_rst) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // CROSSING
  logic toggle_sync;

  pse_sync u_toggle_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  // EDGE COUNT
  // The first sample after a core reset only sets the reference, because the
  // level seen before the reset may be older than one toggle.
  logic                  toggle_last;
  logic                  primed;
  logic                  toggled;
  logic [PRESCALE_W-1:0] prescale;

  assign toggled = primed & (toggle_sync ^ toggle_last);

  always_ff @(posedge clk) begin
    toggle_last <= toggle_sync;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      primed      <= 1'b0;
      prescale    <= '0;
      refill_time <= '0;
    end else begin
      primed <= 1'b1;
      if (toggled) begin
        prescale <= prescale + 1'b1;
      end
      if (toggled && prescale == PRESCALE_W'(TICK_PERIODS - 1)) begin
        refill_time <= refill_time + 1'b1;
      end
    end
  end

endmodule
