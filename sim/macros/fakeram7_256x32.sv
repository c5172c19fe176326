module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int DEPTH = 256;
  localparam int WIDTH = 32;
  localparam int FAULT_ADDRESS = 5;

  logic [WIDTH-1:0] memory [DEPTH];
  logic             inverted;
  logic             bridged;
  logic             swept;
  logic             stuck;
  int               stuck_bit;
  logic             stuck_value;
  string            fault_list;

  // fault injection for the bist runs, each plusarg a comma list of wrapper
  // instance names or all: +bist_corrupt=LIST inverts bit 0 of every word read
  // at address 5, and +bist_bridge=LIST shorts bits 0 and 1 of that word, so
  // that both read as their and. only a checkerboard background sees the
  // short, because a solid one stores the same value in both bits.
  // +bist_stuck=LIST takes items NAME:BIT:VALUE, and that bit of the word at
  // address 5 then always reads VALUE, which only the reads that expect the
  // other value see.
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
    if (at_fault && stuck) begin
      result[stuck_bit] = stuck_value;
    end
    if (swept) begin
      result = swept_read(result, at_fault);
    end
    return result;
  endfunction

  // the first item of LIST that names this macro sets the stuck bit
  function automatic void find_stuck(string path, string list);
    int start;
    int first;
    int second;
    string item;
    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        item = index > start ? list.substr(start, index - 1) : "";
        start = index + 1;
        first = -1;
        second = -1;
        for (int k = 0; k < item.len(); k++) begin
          if (item[k] == ":") begin
            if (first < 0) begin
              first = k;
            end else if (second < 0) begin
              second = k;
            end
          end
        end
        if (first > 0 && second > first + 1 && second < item.len() - 1 && !stuck
            && names_path(path, item.substr(0, first - 1))) begin
          stuck = 1'b1;
          stuck_bit = item.substr(first + 1, second - 1).atoi();
          stuck_value = item.substr(second + 1, item.len() - 1).atoi() != 0;
          if (stuck_bit < 0 || stuck_bit >= WIDTH) begin
            $error("%s: +bist_stuck bit %0d is outside the word", path, stuck_bit);
            stuck = 1'b0;
          end
        end
      end
    end
  endfunction

  // clock pulses, in the time unit of this model. A gated pulse keeps the
  // full high phase of the core clock, so twice the width of the last pulse
  // is the clock period with or without gating, whatever the timescale.
  realtime pulse_rise = 0.0;
  realtime pulse_high = 0.0;

  always @(posedge clk) begin
    pulse_rise <= $realtime;
  end

  always @(negedge clk) begin
    pulse_high = $realtime - pulse_rise;
  end

  function automatic realtime clock_period(realtime high);
    return 2.0 * high;
  endfunction

  // whole idle cycles between two rising edges, or between the last one and the end of the run
  function automatic int idle_cycles(realtime period, realtime earlier, realtime later);
    return $rtoi((later - earlier) / period + 0.5) - 1;
  endfunction

  // +bist_sweep=LIST shorts bits 0 and 1 of the word at address 5 in a new
  // way each march, so that every compare branch of a wrapper is needed:
  // bit 0 reads the and of both, then their or, then bit 1 the and and the
  // or. In the fifth march only a 256-word macro has a fault, bit 0 inverted
  // in the last read of the march, so bist_fail rises with bist_done only if
  // bist_done waits for the last compare. Each background ends with a read
  // of the top address right after a read of the one below, which no other
  // step of March C- has, and these reads alone count the marches, so that
  // the data written cannot move the count. Right after means one clock
  // period later, because a gated clock has no edge between two accesses
  // that idle cycles separate.
  localparam int SWEEP_FAULTS = 5;

  bit    sweep_follows = 1'b0;
  int    sweep_ends = 0;
  string sweep_list;

  function automatic bit sweep_top_read();
    return ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in) && int'(addr_in) == DEPTH - 1 && sweep_follows
           && $realtime - pulse_rise < 1.5 * clock_period(pulse_high);
  endfunction

  function automatic logic [WIDTH-1:0] swept_read(logic [WIDTH-1:0] word, logic at_fault);
    logic [WIDTH-1:0] result;
    result = word;
    case (sweep_ends / 2 % SWEEP_FAULTS)
      0: result[0] = at_fault ? word[0] & word[1] : word[0];
      1: result[0] = at_fault ? word[0] | word[1] : word[0];
      2: result[1] = at_fault ? word[0] & word[1] : word[1];
      3: result[1] = at_fault ? word[0] | word[1] : word[1];
      default: result[0] = DEPTH == 256 && sweep_ends % 2 == 1 && sweep_top_read() ? !word[0] : word[0];
    endcase
    return result;
  endfunction

  initial begin
    swept = 1'b0;
    if ($value$plusargs("bist_sweep=%s", sweep_list)) begin
      swept = names_this_macro($sformatf("%m"), sweep_list);
    end
    if (swept) begin
      $display("%m: bits 0 and 1 at address 5 short in a new way each march");
    end
  end

  always @(posedge clk) begin
    if (swept) begin
      if (sweep_top_read()) begin
        sweep_ends <= sweep_ends + 1;
      end
      sweep_follows <= ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in) && int'(addr_in) == DEPTH - 2;
    end
  end

  initial begin
    inverted = 1'b0;
    bridged = 1'b0;
    stuck = 1'b0;
    stuck_bit = 0;
    stuck_value = 1'b0;
    if ($value$plusargs("bist_corrupt=%s", fault_list)) begin
      inverted = names_this_macro($sformatf("%m"), fault_list);
    end
    if ($value$plusargs("bist_bridge=%s", fault_list)) begin
      bridged = names_this_macro($sformatf("%m"), fault_list);
    end
    if ($value$plusargs("bist_stuck=%s", fault_list)) begin
      find_stuck($sformatf("%m"), fault_list);
    end
    if (stuck) begin
      $display("%m: bit %0d at address 5 reads %0d", stuck_bit, stuck_value);
    end
    if (inverted) begin
      $display("%m: bit 0 at address 5 reads inverted");
    end
    if (bridged) begin
      $display("%m: bits 0 and 1 at address 5 are shorted");
    end
  end

  // march order, checked in the bist runs only (+bist_order). The controller
  // walks 256 addresses and the wrapper drops those beyond DEPTH, so at these
  // pins every element of March C- starts at 0 or at DEPTH - 1 and steps by
  // one. The check arms once the pins have been idle for ORDER_QUIET cycles,
  // because accesses before the core reset has acted are not judged, and it
  // ends after both backgrounds.
  //
  // A gated clock has no edge in an idle cycle, so idle time is measured
  // from the rising edge of one access to that of the next and counted in
  // clock periods. Each access is judged at the falling edge of its own
  // pulse, which gives the period even when no pulse came before it.
  localparam int ORDER_QUIET = 16;
  localparam int ORDER_ELEMENTS = 12;

  // the widest gap inside the march is where two elements of two operations
  // skip the addresses beyond DEPTH (768 cycles at depth 64), so a longer
  // pause means that the march stopped
  localparam int ORDER_STALL = 1024;

  // initialized where declared, so that a random start of the simulation
  // cannot leave the check running
  bit    order_check = 1'b0;
  bit    order_armed = 1'b0;
  bit    order_running = 1'b0;
  bit    order_finished = 1'b0;
  int    order_element = 0;
  int    order_step = 0;
  int    order_address = 0;
  bit    order_down = 1'b0;
  string order_name;

  // the last access, or the start of the run
  realtime order_busy = 0.0;

  // the access of the current pulse, sampled at its rising edge
  bit                       order_pulse = 1'b0;
  realtime                  order_rise = 0.0;
  logic                     order_ce;
  logic                     order_we;
  logic [$clog2(DEPTH)-1:0] order_addr;

  // march c-: any w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, any r0
  function automatic int element_steps(int element);
    return element % 6 == 0 || element % 6 == 5 ? 1 : 2;
  endfunction

  function automatic bit step_writes(int element, int step);
    return element % 6 == 0 || step == 1;
  endfunction

  function automatic bit element_descends(int element);
    return element % 6 == 3 || element % 6 == 4;
  endfunction

  function automatic bit either_direction(int element);
    return element % 6 == 0 || element % 6 == 5;
  endfunction

  function automatic string operation(bit write);
    return write ? "write" : "read";
  endfunction

  task automatic order_access(bit write, int address);
    int element;
    int step;
    int expected;
    bit free_start;
    string place;
    element = order_element;
    step = order_step + 1;
    expected = order_address;
    free_start = 1'b0;

    // next step of the march
    if (!order_running) begin
      element = 0;
      step = 0;
      free_start = 1'b1;
    end else if (step == element_steps(element)) begin
      step = 0;
      if (order_address != (order_down ? 0 : DEPTH - 1)) begin
        expected = order_down ? order_address - 1 : order_address + 1;
      end else begin
        element = element + 1;
        free_start = either_direction(element);
        expected = element_descends(element) ? DEPTH - 1 : 0;
      end
    end

    place = free_start ? $sformatf("0 or %0d", DEPTH - 1) : $sformatf("%0d", expected);
    if (write != step_writes(element, step) || (free_start ? address != 0 && address != DEPTH - 1 : address != expected)) begin
      if (order_running) begin
        $error("%s: BIST %s at address %0d after address %0d, where element %0d of March C- in background %0d expects a %s at %s",
               order_name, operation(write), address, order_address, element % 6, element / 6,
               operation(step_writes(element, step)), place);
      end else begin
        $error("%s: BIST march begins with a %s at address %0d, where March C- begins with a write at %s",
               order_name, operation(write), address, place);
      end
      order_finished = 1'b1;
      return;
    end

    if (step == 0 && (free_start || element != order_element)) begin
      order_down = free_start ? address != 0 : element_descends(element);
    end
    order_running = 1'b1;
    order_element = element;
    order_step = step;
    order_address = address;
    if (element == ORDER_ELEMENTS - 1 && step == element_steps(element) - 1 && address == (order_down ? 0 : DEPTH - 1)) begin
      order_finished = 1'b1;
    end
  endtask

  initial begin
    order_name = $sformatf("%m");
    order_check = $test$plusargs("bist_order");
  end

  task automatic order_edge(realtime period);
    int idle;

    // an idle edge of an ungated clock
    if (order_ce === 1'b0) begin
      return;
    end

    if (period <= 0.0) begin
      $error("%s: a clock pulse of no width, so the idle time before address %0d cannot be measured",
             order_name, order_address);
      order_finished = 1'b1;
      return;
    end
    idle = idle_cycles(period, order_busy, order_rise);
    order_busy = order_rise;

    if (!order_armed) begin
      if (idle < ORDER_QUIET) begin
        return;
      end
      order_armed = 1'b1;
    end

    if (order_running && idle > ORDER_STALL) begin
      $error("%s: the BIST march stopped in element %0d of background %0d at address %0d, idle for %0d cycles",
             order_name, order_element % 6, order_element / 6, order_address, idle);
      order_finished = 1'b1;
    end else if ($isunknown({order_ce, order_we, order_addr})) begin
      $error("%s: unknown control during the BIST march, after address %0d", order_name, order_address);
      order_finished = 1'b1;
    end else begin
      order_access(order_we, int'(order_addr));
    end
  endtask

  always @(posedge clk) begin
    if (order_check && !order_finished) begin
      order_pulse = 1'b1;
      order_rise = $realtime;
      order_ce = ce_in;
      order_we = we_in;
      order_addr = addr_in;
    end
  end

  always @(negedge clk) begin
    if (order_pulse && !order_finished) begin
      order_pulse = 1'b0;
      order_edge(clock_period($realtime - order_rise));
    end
  end

  final begin
    if (order_check && !order_finished) begin
      if (order_running && pulse_high > 0.0
          && idle_cycles(clock_period(pulse_high), order_busy, $realtime) > ORDER_STALL) begin
        $error("%s: the BIST march stopped in element %0d of background %0d at address %0d, idle for %0d cycles to the end of the run",
               order_name, order_element % 6, order_element / 6, order_address,
               idle_cycles(clock_period(pulse_high), order_busy, $realtime));
      end else begin
        $error("%s: the run ended in element %0d of background %0d of the BIST march at address %0d",
               order_name, order_element % 6, order_element / 6, order_address);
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
          rd_out <= stored_read(memory[addr_in], addr_in == FAULT_ADDRESS);
        end else begin
          rd_out <= 'x;
        end
      end
    end
  end

endmodule
