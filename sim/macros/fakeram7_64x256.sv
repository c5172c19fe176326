module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int DEPTH = 64;
  localparam int WIDTH = 256;

  logic [WIDTH-1:0] memory [DEPTH];
  logic             corrupt;
  string            target;

  // fault injection for the bist runs: +bist_corrupt=NAME inverts bit 0 of
  // every word read at address 5 of the macro whose wrapper instance is NAME
  function automatic logic names_this_macro(string path, string name);
    int span;
    span = name.len();
    if (span == 0) begin
      return 1'b0;
    end
    for (int start = 0; start + span < path.len(); start++) begin
      if (path.substr(start, start + span - 1) == name && (path[start + span] == "." || path[start + span] == "/")) begin
        if (start == 0 || path[start - 1] == "." || path[start - 1] == "/" || path[start - 1] == "\\") begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  initial begin
    corrupt = 1'b0;
    if ($value$plusargs("bist_corrupt=%s", target)) begin
      corrupt = names_this_macro($sformatf("%m"), target);
      if (corrupt) begin
        $display("%m: bit 0 at address 5 reads inverted");
      end
    end
  end

  // writes and reads, with unknown controls spoiling what they may touch
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int word = 0; word < DEPTH; word++) begin
            memory[word] <= 'x;
          end
        end else if (ce_in === 1'b1 && we_in === 1'b1) begin
          memory[addr_in] <= wd_in;
        end else begin
          memory[addr_in] <= 'x;
        end
      end
      if (we_in !== 1'b1) begin
        if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
          rd_out <= memory[addr_in] ^ WIDTH'(corrupt && addr_in == 5);
        end else begin
          rd_out <= 'x;
        end
      end
    end
  end

endmodule
