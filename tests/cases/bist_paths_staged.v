module bist_paths_staged (clk, bist_mode, bist_command, function_in, function_out);
  input clk;
  input bist_mode;
  input bist_command;
  input function_in;
  output function_out;
  wire bist_mode_n;
  wire bist_broadcast;
  wire unit_address;
  wire good_command;
  wire good_pin;
  wire [31:0] good_read;
  wire good_data;
  wire staged_command;
  wire staged_address;
  wire staged_pin;
  wire [31:0] staged_read;
  wire staged_held;
  wire staged_data;
  wire [31:0] bare_read;
  wire bare_data;

  INVx1_ASAP7_75t_R select_inverter (.A(bist_mode), .Y(bist_mode_n));
  DFFHQNx1_ASAP7_75t_R \u_unit.address_q  (.CLK(clk), .D(function_in), .QN(unit_address));
  DFFHQNx1_ASAP7_75t_R \u_mbist.command_q  (.CLK(clk), .D(bist_command), .QN(bist_broadcast));

  // as the wrappers are built: functional register, multiplexer, macro, functional register
  DFFHQNx1_ASAP7_75t_R \u_good_mem.command  (.CLK(clk), .D(bist_broadcast), .QN(good_command));
  AO22x1_ASAP7_75t_R \u_good_mem.select  (.A1(bist_mode), .A2(good_command), .B1(bist_mode_n), .B2(unit_address), .Y(good_pin));
  fakeram7_256x32 \u_good_mem.u_macro  (.clk(clk), .ce_in(good_pin), .we_in(good_pin), .addr_in({8{good_pin}}),
    .wd_in({32{good_pin}}), .rd_out(good_read));
  DFFHQNx1_ASAP7_75t_R \u_unit.good_data  (.CLK(clk), .D(good_read[0]), .QN(good_data));
  BUFx2_ASAP7_75t_R output_buffer (.A(good_data), .Y(function_out));

  // fault: the wrapper registers the functional address and the read data
  DFFHQNx1_ASAP7_75t_R \u_staged_mem.command  (.CLK(clk), .D(bist_broadcast), .QN(staged_command));
  DFFHQNx1_ASAP7_75t_R \u_staged_mem.address_stage  (.CLK(clk), .D(unit_address), .QN(staged_address));
  AO22x1_ASAP7_75t_R \u_staged_mem.select  (.A1(bist_mode), .A2(staged_command), .B1(bist_mode_n), .B2(staged_address), .Y(staged_pin));
  fakeram7_256x32 \u_staged_mem.u_macro  (.clk(clk), .ce_in(staged_pin), .we_in(staged_pin), .addr_in({8{staged_pin}}),
    .wd_in({32{staged_pin}}), .rd_out(staged_read));
  DFFHQNx1_ASAP7_75t_R \u_staged_mem.read_stage  (.CLK(clk), .D(staged_read[0]), .QN(staged_held));
  DFFHQNx1_ASAP7_75t_R \u_unit.staged_data  (.CLK(clk), .D(staged_held), .QN(staged_data));

  // fault: no BIST multiplexer at all
  fakeram7_256x32 \u_bare_mem.u_macro  (.clk(clk), .ce_in(unit_address), .we_in(unit_address), .addr_in({8{unit_address}}),
    .wd_in({32{unit_address}}), .rd_out(bare_read));
  DFFHQNx1_ASAP7_75t_R \u_unit.bare_data  (.CLK(clk), .D(bare_read[0]), .QN(bare_data));
endmodule
