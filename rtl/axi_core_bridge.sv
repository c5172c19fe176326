module axi_core_bridge (
  input  logic clk,
  input  logic rst,
  input  logic init_done,

  input  logic req,
  input  logic axi_in_reset,
  output logic ack,
  output logic core_in_reset,

  output logic req_valid,
  input  logic resp_valid
);

  logic busy;
  logic start;

  assign start = req & ~busy & ~ack & init_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= ~init_done;
    end
  end

  // request level in, one start pulse to the registers, answer level out
  // until the request falls; cleared while either clock domain is in reset
  always_ff @(posedge clk) begin
    if (rst || axi_in_reset) begin
      busy <= 1'b0;
      req_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      busy <= start | (busy & ~resp_valid);
      req_valid <= start;
      ack <= resp_valid | (ack & req);
    end
  end

endmodule
