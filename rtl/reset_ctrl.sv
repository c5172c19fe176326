module reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic rst_port,
  output logic rst
);

  logic released;

  cta_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(rst_n),
    .q(released)
  );

  assign rst_port = ~released;

  always_ff @(posedge clk) begin
    rst <= rst_port;
  end

endmodule
