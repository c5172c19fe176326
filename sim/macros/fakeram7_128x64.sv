module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int DEPTH = 128;
  localparam int WIDTH = 64;
  localparam int FAULT_ADDRESS = 5;

  logic [WIDTH-1:0] memory [DEPTH];
  logic             inverted;
  logic             bridged;
  string            fault_list;

  // fault injection for the bist runs, each plusarg a comma list of wrapper
  // instance names or all: +bist_corrupt=LIST inverts bit 0 of every word read
  // at address 5, and +bist_bridge=LIST shorts bits 0 and 1 of that word, so
  // that both read as their and. only a checkerboard background sees the
  // short, because a solid one stores the same value in both bits.
  function automatic logic names_path(string path, string name);
    int span;
    span = name.len();
    if (span == 0) begin
      return 1'b0;
    end
    if (name == "all") begin
      return 1'b1;
    end
    for (int start = 0; start + span < path.len(); start++) begin
      if (path.substr(start, start + span - 1) == name && (path[start + span] == "." || path[start + span] == "/")) begin
        // a flattened netlist may escape the path and prefix it, as in \u_u_queue_mem.u_macro
        if (start == 0 || path[start - 1] == "." || path[start - 1] == "/" || path[start - 1] == "\\" || path[start - 1] == "_") begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic logic names_this_macro(string path, string list);
    int start;
    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (index > start && names_path(path, list.substr(start, index - 1))) begin
          return 1'b1;
        end
        start = index + 1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [WIDTH-1:0] stored_read(logic [WIDTH-1:0] word, logic at_fault);
    logic [WIDTH-1:0] result;
    result = word;
    if (at_fault && bridged) begin
      result[1:0] = {2{word[0] & word[1]}};
    end
    if (at_fault && inverted) begin
      result[0] = !result[0];
    end
    return result;
  endfunction

  initial begin
    inverted = 1'b0;
    bridged = 1'b0;
    if ($value$plusargs("bist_corrupt=%s", fault_list)) begin
      inverted = names_this_macro($sformatf("%m"), fault_list);
    end
    if ($value$plusargs("bist_bridge=%s", fault_list)) begin
      bridged = names_this_macro($sformatf("%m"), fault_list);
    end
    if (inverted) begin
      $display("%m: bit 0 at address 5 reads inverted");
    end
    if (bridged) begin
      $display("%m: bits 0 and 1 at address 5 are shorted");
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
          rd_out <= stored_read(memory[addr_in], addr_in == FAULT_ADDRESS);
        end else begin
          rd_out <= 'x;
        end
      end
    end
  end

endmodule
