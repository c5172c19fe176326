module id_codebook #(
  parameter int UNITS = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        code_we,
  input  logic [6:0]                  code_addr,
  input  logic [31:0]                 code_wdata,
  output logic [31:0]                 code_rdata,

  input  logic [6-$clog2(UNITS):0]    group,
  output logic                        group_taken,
  output logic [UNITS-1:0][31:0]      group_codes
);

  localparam int CODES = 128;
  localparam int SLOT_BITS = $clog2(UNITS);
  localparam int GROUPS = CODES / UNITS;

  logic [CODES-1:0][31:0]        words;
  logic [31:0]                   load_data;
  logic [6:0]                    shown_addr;
  logic                          write_seen;
  logic                          serve;
  logic [6-SLOT_BITS:0]          select;
  logic [GROUPS-1:0]             select_line;

  // code words, one clock gate a word; a reset loads zero into every word
  assign load_data = rst ? 32'd0 : code_wdata;

  for (genvar w = 0; w < CODES; w++) begin : gen_word
    logic word_clock;
    logic [31:0] word;

    cta_clock_gate u_gate (
      .clk(clk),
      .en(rst | (code_we && code_addr == 7'(w))),
      .se(scan_en),
      .gclk(word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= load_data;
    end

    assign words[w] = word;
  end

  // group select
  // the register port borrows the decoder's group multiplexer whenever its
  // address has moved or a word was written in the previous cycle; code_rdata
  // then equals a free-running registered read, and the decoder waits a cycle
  assign serve = code_addr != shown_addr || write_seen;
  assign select = serve ? code_addr[6:SLOT_BITS] : group;
  assign group_taken = !serve;

  // one-hot and-or multiplexer
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      select_line[g] = select == (7 - SLOT_BITS)'(g);
    end
    group_codes = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < UNITS; k++) begin
        group_codes[k] = group_codes[k] | (words[g * UNITS + k] & {32{select_line[g]}});
      end
    end
  end

  // register port
  always_ff @(posedge clk) begin
    if (rst) begin
      shown_addr <= 7'd0;
      write_seen <= 1'b0;
      code_rdata <= 32'd0;
    end else begin
      write_seen <= code_we;
      if (serve) begin
        shown_addr <= code_addr;
        code_rdata <= group_codes[code_addr[SLOT_BITS-1:0]];
      end
    end
  end

endmodule
