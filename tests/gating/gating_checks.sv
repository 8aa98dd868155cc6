// Checks of the clock gates, sampled on the ungated clock.

// A register group behind a gate: with the gate closed, the value that the group would
// load on an ungated clock must equal the value that it holds. An unknown enable, before
// the reset has acted, is not judged.
module gating_hold_check #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             en,
  input logic             test_en,
  input logic [WIDTH-1:0] value,
  input logic [WIDTH-1:0] next_value
);

  localparam int REPORTED = 5;

  longint closed = 0;
  longint failed = 0;

  always @(posedge clk) begin
    if (en === 1'b0 && test_en === 1'b0) begin
      closed++;
      if (next_value !== value) begin
        failed++;
        if (failed <= REPORTED) begin
          $display("GATING FAIL at %0.3f ns: %s in %m loads %h over %h with its gate closed", $realtime, NAME,
                   next_value, value);
        end
      end
    end
  end

  final begin
    $display("GATING %s in %m: %0d closed cycles, %0d failed", NAME, closed, failed);
  end

endmodule

// A macro clock behind a gate: with the gate closed, the macro's enable on that clock
// must be low, or the access is lost.
module gating_access_check #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic en,
  input logic test_en,
  input logic access
);

  localparam int REPORTED = 5;

  longint closed = 0;
  longint failed = 0;

  always @(posedge clk) begin
    if (en === 1'b0 && test_en === 1'b0) begin
      closed++;
      if (access !== 1'b0) begin
        failed++;
        if (failed <= REPORTED) begin
          $display("GATING FAIL at %0.3f ns: %s in %m is accessed with its gate closed", $realtime, NAME);
        end
      end
    end
  end

  final begin
    $display("GATING %s in %m: %0d closed cycles, %0d failed", NAME, closed, failed);
  end

endmodule

// Every clock gate names itself once, so that the report can match each gated register group
// with its hold check or its exemption.
module gating_gate_name;

  final begin
    $display("GATING GATE in %m");
  end

endmodule
