module mbist_ctrl #(
  parameter int MACROS = 19
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              bist_mode,
  input  logic              start,
  output logic              bist_ce,
  output logic              bist_we,
  output logic              bist_check,
  output logic              bist_clear,
  output logic [7:0]        bist_addr,
  output logic [1:0]        bist_pattern,
  input  logic [MACROS-1:0] fail,
  output logic              busy,
  output logic              done,
  output logic              fail_any,
  output logic [MACROS-1:0] fail_flags
);

  // a wrapper registers a command, its macro takes it at the next edge and
  // the fail flag takes the compare at the one after, so done waits this
  // many cycles behind the last command
  localparam int DRAIN = 2;

  logic       running;
  logic [1:0] drain;
  logic       accept;
  logic       background;
  logic [2:0] element;
  logic       phase;
  logic [7:0] address;
  logic       write;
  logic       value;
  logic       down;
  logic       word_done;
  logic       element_done;
  logic       march_done;

  // march c-: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  assign write = element == 3'd0 || phase;
  assign value = phase ^ (element == 3'd2 || element == 3'd4);
  assign down = element == 3'd3 || element == 3'd4;
  assign word_done = element == 3'd0 || element == 3'd5 || phase;
  assign element_done = word_done && address == (down ? 8'd0 : 8'd255);
  assign march_done = element_done && element == 3'd5 && background;

  assign accept = start && bist_mode && !busy;

  // sequence
  always_ff @(posedge clk) begin
    if (accept) begin
      background <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      phase <= !word_done;
      if (element_done) begin
        element <= element == 3'd5 ? 3'd0 : element + 3'd1;
        background <= background ^ (element == 3'd5);
      end
      // the first address of an element is the last of the one before
      // whenever the direction turns, so the address holds there
      if (word_done && !(element_done && (element == 3'd2 || element == 3'd4))) begin
        address <= down ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // run state
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      drain <= 2'd0;
      done <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= accept;
      if (accept) begin
        running <= 1'b1;
        done <= 1'b0;
      end else if (running && march_done) begin
        running <= 1'b0;
        drain <= 2'(DRAIN);
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
        done <= drain == 2'd1;
      end
    end
  end

  assign busy = running || drain != 2'd0;

  // commands
  assign bist_ce = running;
  assign bist_we = running && write;
  assign bist_check = running && !write;
  assign bist_addr = address;
  assign bist_pattern = {background, value};

  // result
  assign fail_flags = done ? fail : '0;
  assign fail_any = |fail_flags;

endmodule
