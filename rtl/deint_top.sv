// Brocken-DEINT top level: eq_clk input half, ping-pong buffers, core scheduling, strip and merges.
module deint_top
  import deint_pkg::*;
(
  // Clocks, resets and scan
  input  logic core_clk,
  input  logic scan_clk,
  input  logic core_rst_n,
  input  logic eq_clk,
  input  logic eq_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,      // chains 8 to 11 are the top's own, stitched in the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out,

  // Carrier input (eq_clk)
  input  logic carrier_valid,
  output logic carrier_ready,
  input  logic [9:0] carrier_i,
  input  logic [9:0] carrier_q,
  input  logic [3:0] carrier_csi,
  input  logic [12:0] carrier_index,
  input  logic [7:0] carrier_symbol,
  input  logic [3:0] carrier_segment,

  // Soft-bit streams (core_clk)
  output logic layer_a_valid,
  input  logic layer_a_ready,
  output logic [23:0] layer_a_soft,
  output logic layer_a_start,
  output logic layer_b_valid,
  input  logic layer_b_ready,
  output logic [23:0] layer_b_soft,
  output logic layer_b_start,

  // TMCC sideband (core_clk)
  output logic tmcc_valid,
  output logic [31:0] tmcc_param,

  // Register port (reg_clk)
  input  logic ctl_req,
  input  logic ctl_write,
  input  logic [7:0] ctl_addr,
  input  logic [15:0] ctl_wdata,
  output logic ctl_ack,
  output logic [15:0] ctl_rdata
);

  // Clocks and resets
  logic core_clock;
  logic eq_clock;
  logic reg_clock;
  logic core_reset_n;
  logic eq_reset_n;
  logic reg_reset_n;
  logic core_running_reg;
  logic top_clock;                  // gated top datapath
  logic [3:0] part_clock;

  // Link
  logic [1:0] pp_write_enable;
  logic [9:0] pp_write_address;
  logic [31:0] pp_write_data;
  logic [31:0] pp_write_mask;
  logic eq_up;
  logic core_up;
  logic done_toggle;
  symbol_info_t done_info;
  logic [1:0] release_toggle;
  logic tmcc_toggle;
  tmcc_report_t tmcc_report;
  logic config_toggle;
  config_t config_data;

  // Core control
  config_t config_current;
  logic config_changed;
  logic config_deferred;
  logic config_sending;
  tmcc_report_t tmcc_current;
  logic link_run;
  logic link_down;
  logic down_ready;
  logic symbol_pending;
  symbol_info_t symbol_head;
  logic symbol_take;
  logic current_buffer;
  logic [3:0] gate_enable_part;
  logic gate_enable_top;
  logic symbol_start;
  logic symbol_abort;
  logic [1:0] symbol_mode;
  logic [10:0] length_a;
  logic [10:0] length_b;
  logic distributor_idle;
  logic last_read;
  logic [10:0] sent_a;
  logic [10:0] sent_b;
  logic [10:0] merged_a;
  logic [10:0] merged_b;
  logic clearing;
  logic symbol_active;
  logic [15:0] symbol_count;
  logic [7:0] tag_gap_count;
  logic errors_clear;

  // Register port crossing
  logic register_request;
  logic register_write;
  logic [7:0] register_address;
  logic [15:0] register_data;
  logic register_acknowledge;
  logic [15:0] register_read_data;

  // Ping-pong read
  logic [1:0] read_enable;
  logic [9:0] read_address;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  // Partition configuration and status
  logic [3:0][1:0] cfg_mode;
  logic [3:0][2:0] cfg_a_interleave;
  logic [3:0][2:0] cfg_b_interleave;
  logic [3:0][2:0] cfg_a_modulation;
  logic [3:0][2:0] cfg_b_modulation;
  logic [3:0] cfg_a_block;
  logic [3:0] cfg_b_block;
  logic [3:0] cfg_clear;
  logic [3:0][2:0] cfg_clear_slots;
  logic [3:0] stat_busy;
  logic [3:0] stat_clearing;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][1:0] part_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Cell strip
  logic [3:0] cell_valid;
  logic [3:0] cell_ready;
  logic [3:0][23:0] cell_data;
  logic [3:0] strip_cell_valid;
  logic [3:0] strip_cell_ready;
  logic [3:0][23:0] strip_cell_data;

  // Soft-bit strip
  logic [3:0] part_soft_a_valid;
  logic [3:0] part_soft_a_ready;
  logic [3:0][23:0] part_soft_a_data;
  logic [3:0] part_soft_b_valid;
  logic [3:0] part_soft_b_ready;
  logic [3:0][23:0] part_soft_b_data;
  logic [3:0] soft_a_return;
  logic [3:0] soft_b_return;
  logic [3:0] merge_a_valid;
  logic [3:0] merge_a_ready;
  logic [3:0][23:0] merge_a_data;
  logic [3:0] merge_b_valid;
  logic [3:0] merge_b_ready;
  logic [3:0][23:0] merge_b_data;

  // Chains 0 to 7 run through the partitions; the top's own four are stitched in the layout flow
  assign scan_out[7:0] = part_scan_out;
  assign scan_out[11:8] = 4'd0;

  // CLOCK ROOTS
  deint_clock_mux u_clock_mux_core (
    .functional_clock(core_clk),
    .scan_clock(scan_clk),
    .scan_mode(scan_mode),
    .clock_out(core_clock)
  );

  deint_clock_mux u_clock_mux_eq (
    .functional_clock(eq_clk),
    .scan_clock(scan_clk),
    .scan_mode(scan_mode),
    .clock_out(eq_clock)
  );

  deint_clock_mux u_clock_mux_reg (
    .functional_clock(reg_clk),
    .scan_clock(scan_clk),
    .scan_mode(scan_mode),
    .clock_out(reg_clock)
  );

  // RESET SYNCHRONIZERS
  deint_reset_sync u_reset_sync_core (
    .clock(core_clock),
    .reset_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(core_reset_n)
  );

  deint_reset_sync u_reset_sync_eq (
    .clock(eq_clock),
    .reset_in_n(eq_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(eq_reset_n)
  );

  deint_reset_sync u_reset_sync_reg (
    .clock(reg_clock),
    .reset_in_n(reg_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(reg_reset_n)
  );

  // The register port's view of the core reset, asserted with it
  deint_reset_sync u_reset_sync_core_reg (
    .clock(reg_clock),
    .reset_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(core_running_reg)
  );

  // REGIONAL GATES
  // Partition k sits at: 0 south-west, 1 south-east, 2 north-west, 3 north-east.
  deint_clock_gate u_gate_part0 (
    .clock_in(core_clock),
    .enable(gate_enable_part[0]),
    .test_enable(scan_en),
    .clock_out(part_clock[0])
  );

  deint_clock_gate u_gate_part1 (
    .clock_in(core_clock),
    .enable(gate_enable_part[1]),
    .test_enable(scan_en),
    .clock_out(part_clock[1])
  );

  deint_clock_gate u_gate_part2 (
    .clock_in(core_clock),
    .enable(gate_enable_part[2]),
    .test_enable(scan_en),
    .clock_out(part_clock[2])
  );

  deint_clock_gate u_gate_part3 (
    .clock_in(core_clock),
    .enable(gate_enable_part[3]),
    .test_enable(scan_en),
    .clock_out(part_clock[3])
  );

  deint_clock_gate u_gate_top (
    .clock_in(core_clock),
    .enable(gate_enable_top),
    .test_enable(scan_en),
    .clock_out(top_clock)
  );

  // EQ_CLK HALF
  deint_eq_path u_eq_path (
    .eq_clk(eq_clock),
    .eq_reset_n(eq_reset_n),
    .scan_en(scan_en),
    .carrier_valid(carrier_valid),
    .carrier_ready(carrier_ready),
    .carrier_i(carrier_i),
    .carrier_q(carrier_q),
    .carrier_csi(carrier_csi),
    .carrier_index(carrier_index),
    .carrier_symbol(carrier_symbol),
    .carrier_segment(carrier_segment),
    .pp_write_enable(pp_write_enable),
    .pp_write_address(pp_write_address),
    .pp_write_data(pp_write_data),
    .pp_write_mask(pp_write_mask),
    .eq_up(eq_up),
    .core_up(core_up),
    .done_toggle(done_toggle),
    .done_info(done_info),
    .release_toggle(release_toggle),
    .tmcc_toggle(tmcc_toggle),
    .tmcc_report(tmcc_report),
    .config_toggle(config_toggle),
    .config_data(config_data)
  );

  // PING-PONG BUFFERS
  deint_sram_pingpong u_pingpong0 (
    .write_clock(eq_clock),
    .read_clock(top_clock),
    .scan_en(scan_en),
    .write_enable(pp_write_enable[0]),
    .write_address(pp_write_address),
    .write_data(pp_write_data),
    .write_mask(pp_write_mask),
    .read_enable(read_enable[0]),
    .read_address(read_address),
    .read_data(read_data0)
  );

  deint_sram_pingpong u_pingpong1 (
    .write_clock(eq_clock),
    .read_clock(top_clock),
    .scan_en(scan_en),
    .write_enable(pp_write_enable[1]),
    .write_address(pp_write_address),
    .write_data(pp_write_data),
    .write_mask(pp_write_mask),
    .read_enable(read_enable[1]),
    .read_address(read_address),
    .read_data(read_data1)
  );

  // LINK AND REGISTERS
  deint_link_core u_link_core (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .eq_up(eq_up),
    .core_up(core_up),
    .done_toggle(done_toggle),
    .done_info(done_info),
    .release_toggle(release_toggle),
    .tmcc_toggle(tmcc_toggle),
    .tmcc_report(tmcc_report),
    .config_toggle(config_toggle),
    .config_data(config_data),
    .config_current(config_current),
    .config_changed(config_changed),
    .config_deferred(config_deferred),
    .config_sending(config_sending),
    .tmcc_current(tmcc_current),
    .link_run(link_run),
    .link_down(link_down),
    .down_ready(down_ready),
    .symbol_pending(symbol_pending),
    .symbol_head(symbol_head),
    .symbol_take(symbol_take),
    .release_request(last_read),
    .release_buffer(current_buffer)
  );

  deint_register_port u_register_port (
    .clock(reg_clock),
    .reset_n(reg_reset_n),
    .core_running(core_running_reg),
    .ctl_req(ctl_req),
    .ctl_write(ctl_write),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata),
    .request(register_request),
    .request_write(register_write),
    .request_address(register_address),
    .request_data(register_data),
    .core_acknowledge(register_acknowledge),
    .core_read_data(register_read_data)
  );

  deint_registers u_registers (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .request(register_request),
    .request_write(register_write),
    .request_address(register_address),
    .request_data(register_data),
    .acknowledge(register_acknowledge),
    .read_data(register_read_data),
    .config_current(config_current),
    .config_changed(config_changed),
    .config_deferred(config_deferred),
    .config_sending(config_sending),
    .tmcc_current(tmcc_current),
    .unsupported_a(tmcc_param[30]),
    .unsupported_b(tmcc_param[31]),
    .link_up(link_run),
    .clearing(clearing),
    .symbol_active(symbol_active),
    .symbol_count(symbol_count),
    .tag_gap_count(tag_gap_count),
    .errors_clear(errors_clear)
  );

  // SCHEDULER
  deint_scheduler u_scheduler (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .link_run(link_run),
    .link_down(link_down),
    .down_ready(down_ready),
    .symbol_pending(symbol_pending),
    .symbol_head(symbol_head),
    .symbol_take(symbol_take),
    .current_buffer(current_buffer),
    .gate_enable_part(gate_enable_part),
    .gate_enable_top(gate_enable_top),
    .cfg_mode(cfg_mode),
    .cfg_a_interleave(cfg_a_interleave),
    .cfg_b_interleave(cfg_b_interleave),
    .cfg_a_modulation(cfg_a_modulation),
    .cfg_b_modulation(cfg_b_modulation),
    .cfg_a_block(cfg_a_block),
    .cfg_b_block(cfg_b_block),
    .cfg_clear(cfg_clear),
    .cfg_clear_slots(cfg_clear_slots),
    .stat_busy(stat_busy),
    .stat_clearing(stat_clearing),
    .symbol_start(symbol_start),
    .symbol_abort(symbol_abort),
    .symbol_mode(symbol_mode),
    .length_a(length_a),
    .length_b(length_b),
    .distributor_idle(distributor_idle),
    .sent_a(sent_a),
    .sent_b(sent_b),
    .merged_a(merged_a),
    .merged_b(merged_b),
    .tmcc_param(tmcc_param),
    .tmcc_valid(tmcc_valid),
    .clearing(clearing),
    .symbol_active(symbol_active),
    .symbol_count(symbol_count),
    .tag_gap_count(tag_gap_count),
    .errors_clear(errors_clear)
  );

  // DISTRIBUTOR
  deint_distributor u_distributor (
    .clock(top_clock),
    .reset_n(core_reset_n),
    .symbol_start(symbol_start),
    .symbol_abort(symbol_abort),
    .buffer(current_buffer),
    .mode(symbol_mode),
    .length_a(length_a),
    .length_b(length_b),
    .idle(distributor_idle),
    .last_read(last_read),
    .sent_a(sent_a),
    .sent_b(sent_b),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data0(read_data0),
    .read_data1(read_data1),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_data(cell_data),
    .soft_a_return(soft_a_return),
    .soft_b_return(soft_b_return)
  );

  // CELL STRIP
  // One slice for each partition, the strip register between the buffer output and the partition input.
  deint_register_slice u_cell_slice0 (
    .clock(top_clock),
    .reset_n(core_reset_n),
    .in_valid(cell_valid[0]),
    .in_ready(cell_ready[0]),
    .in_data(cell_data[0]),
    .out_valid(strip_cell_valid[0]),
    .out_ready(strip_cell_ready[0]),
    .out_data(strip_cell_data[0])
  );

  deint_register_slice u_cell_slice1 (
    .clock(top_clock),
    .reset_n(core_reset_n),
    .in_valid(cell_valid[1]),
    .in_ready(cell_ready[1]),
    .in_data(cell_data[1]),
    .out_valid(strip_cell_valid[1]),
    .out_ready(strip_cell_ready[1]),
    .out_data(strip_cell_data[1])
  );

  deint_register_slice u_cell_slice2 (
    .clock(top_clock),
    .reset_n(core_reset_n),
    .in_valid(cell_valid[2]),
    .in_ready(cell_ready[2]),
    .in_data(cell_data[2]),
    .out_valid(strip_cell_valid[2]),
    .out_ready(strip_cell_ready[2]),
    .out_data(strip_cell_data[2])
  );

  deint_register_slice u_cell_slice3 (
    .clock(top_clock),
    .reset_n(core_reset_n),
    .in_valid(cell_valid[3]),
    .in_ready(cell_ready[3]),
    .in_data(cell_data[3]),
    .out_valid(strip_cell_valid[3]),
    .out_ready(strip_cell_ready[3]),
    .out_data(strip_cell_data[3])
  );

  // PARTITIONS
  deint_part u_part0 (
    .core_clk(part_clock[0]),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(part_scan_out[0]),
    .cell_valid(strip_cell_valid[0]),
    .cell_ready(strip_cell_ready[0]),
    .cell_data(strip_cell_data[0][23:12]),
    .cell_layer(strip_cell_data[0][11]),
    .cell_slot(strip_cell_data[0][10:9]),
    .cell_carrier(strip_cell_data[0][8:0]),
    .cfg_mode(cfg_mode[0]),
    .cfg_a_interleave(cfg_a_interleave[0]),
    .cfg_b_interleave(cfg_b_interleave[0]),
    .cfg_a_modulation(cfg_a_modulation[0]),
    .cfg_b_modulation(cfg_b_modulation[0]),
    .cfg_a_block(cfg_a_block[0]),
    .cfg_b_block(cfg_b_block[0]),
    .cfg_clear(cfg_clear[0]),
    .cfg_clear_slots(cfg_clear_slots[0]),
    .soft_a_valid(part_soft_a_valid[0]),
    .soft_a_ready(part_soft_a_ready[0]),
    .soft_a_data(part_soft_a_data[0]),
    .soft_b_valid(part_soft_b_valid[0]),
    .soft_b_ready(part_soft_b_ready[0]),
    .soft_b_data(part_soft_b_data[0]),
    .stat_busy(stat_busy[0]),
    .stat_clearing(stat_clearing[0])
  );

  deint_part u_part1 (
    .core_clk(part_clock[1]),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(part_scan_out[1]),
    .cell_valid(strip_cell_valid[1]),
    .cell_ready(strip_cell_ready[1]),
    .cell_data(strip_cell_data[1][23:12]),
    .cell_layer(strip_cell_data[1][11]),
    .cell_slot(strip_cell_data[1][10:9]),
    .cell_carrier(strip_cell_data[1][8:0]),
    .cfg_mode(cfg_mode[1]),
    .cfg_a_interleave(cfg_a_interleave[1]),
    .cfg_b_interleave(cfg_b_interleave[1]),
    .cfg_a_modulation(cfg_a_modulation[1]),
    .cfg_b_modulation(cfg_b_modulation[1]),
    .cfg_a_block(cfg_a_block[1]),
    .cfg_b_block(cfg_b_block[1]),
    .cfg_clear(cfg_clear[1]),
    .cfg_clear_slots(cfg_clear_slots[1]),
    .soft_a_valid(part_soft_a_valid[1]),
    .soft_a_ready(part_soft_a_ready[1]),
    .soft_a_data(part_soft_a_data[1]),
    .soft_b_valid(part_soft_b_valid[1]),
    .soft_b_ready(part_soft_b_ready[1]),
    .soft_b_data(part_soft_b_data[1]),
    .stat_busy(stat_busy[1]),
    .stat_clearing(stat_clearing[1])
  );

  deint_part u_part2 (
    .core_clk(part_clock[2]),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(part_scan_out[2]),
    .cell_valid(strip_cell_valid[2]),
    .cell_ready(strip_cell_ready[2]),
    .cell_data(strip_cell_data[2][23:12]),
    .cell_layer(strip_cell_data[2][11]),
    .cell_slot(strip_cell_data[2][10:9]),
    .cell_carrier(strip_cell_data[2][8:0]),
    .cfg_mode(cfg_mode[2]),
    .cfg_a_interleave(cfg_a_interleave[2]),
    .cfg_b_interleave(cfg_b_interleave[2]),
    .cfg_a_modulation(cfg_a_modulation[2]),
    .cfg_b_modulation(cfg_b_modulation[2]),
    .cfg_a_block(cfg_a_block[2]),
    .cfg_b_block(cfg_b_block[2]),
    .cfg_clear(cfg_clear[2]),
    .cfg_clear_slots(cfg_clear_slots[2]),
    .soft_a_valid(part_soft_a_valid[2]),
    .soft_a_ready(part_soft_a_ready[2]),
    .soft_a_data(part_soft_a_data[2]),
    .soft_b_valid(part_soft_b_valid[2]),
    .soft_b_ready(part_soft_b_ready[2]),
    .soft_b_data(part_soft_b_data[2]),
    .stat_busy(stat_busy[2]),
    .stat_clearing(stat_clearing[2])
  );

  deint_part u_part3 (
    .core_clk(part_clock[3]),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(part_scan_out[3]),
    .cell_valid(strip_cell_valid[3]),
    .cell_ready(strip_cell_ready[3]),
    .cell_data(strip_cell_data[3][23:12]),
    .cell_layer(strip_cell_data[3][11]),
    .cell_slot(strip_cell_data[3][10:9]),
    .cell_carrier(strip_cell_data[3][8:0]),
    .cfg_mode(cfg_mode[3]),
    .cfg_a_interleave(cfg_a_interleave[3]),
    .cfg_b_interleave(cfg_b_interleave[3]),
    .cfg_a_modulation(cfg_a_modulation[3]),
    .cfg_b_modulation(cfg_b_modulation[3]),
    .cfg_a_block(cfg_a_block[3]),
    .cfg_b_block(cfg_b_block[3]),
    .cfg_clear(cfg_clear[3]),
    .cfg_clear_slots(cfg_clear_slots[3]),
    .soft_a_valid(part_soft_a_valid[3]),
    .soft_a_ready(part_soft_a_ready[3]),
    .soft_a_data(part_soft_a_data[3]),
    .soft_b_valid(part_soft_b_valid[3]),
    .soft_b_ready(part_soft_b_ready[3]),
    .soft_b_data(part_soft_b_data[3]),
    .stat_busy(stat_busy[3]),
    .stat_clearing(stat_clearing[3])
  );

  // SOFT-BIT STRIP
  // A credit returns to the distributor with every soft-bit transfer at a partition output.
  assign soft_a_return = part_soft_a_valid & part_soft_a_ready;
  assign soft_b_return = part_soft_b_valid & part_soft_b_ready;

  // The west partitions are about 5 mm from the merges, so their streams get a slice midway
  deint_register_slice u_soft_a_slice0 (
    .clock(top_clock),
    .reset_n(core_reset_n),
    .in_valid(part_soft_a_valid[0]),
    .in_ready(part_soft_a_ready[0]),
    .in_data(part_soft_a_data[0]),
    .out_valid(merge_a_valid[0]),
    .out_ready(merge_a_ready[0]),
    .out_data(merge_a_data[0])
  );

  deint_register_slice u_soft_b_slice0 (
    .clock(top_clock),
    .reset_n(core_reset_n),
    .in_valid(part_soft_b_valid[0]),
    .in_ready(part_soft_b_ready[0]),
    .in_data(part_soft_b_data[0]),
    .out_valid(merge_b_valid[0]),
    .out_ready(merge_b_ready[0]),
    .out_data(merge_b_data[0])
  );

  deint_register_slice u_soft_a_slice2 (
    .clock(top_clock),
    .reset_n(core_reset_n),
    .in_valid(part_soft_a_valid[2]),
    .in_ready(part_soft_a_ready[2]),
    .in_data(part_soft_a_data[2]),
    .out_valid(merge_a_valid[2]),
    .out_ready(merge_a_ready[2]),
    .out_data(merge_a_data[2])
  );

  deint_register_slice u_soft_b_slice2 (
    .clock(top_clock),
    .reset_n(core_reset_n),
    .in_valid(part_soft_b_valid[2]),
    .in_ready(part_soft_b_ready[2]),
    .in_data(part_soft_b_data[2]),
    .out_valid(merge_b_valid[2]),
    .out_ready(merge_b_ready[2]),
    .out_data(merge_b_data[2])
  );

  assign merge_a_valid[1] = part_soft_a_valid[1];
  assign part_soft_a_ready[1] = merge_a_ready[1];
  assign merge_a_data[1] = part_soft_a_data[1];
  assign merge_b_valid[1] = part_soft_b_valid[1];
  assign part_soft_b_ready[1] = merge_b_ready[1];
  assign merge_b_data[1] = part_soft_b_data[1];
  assign merge_a_valid[3] = part_soft_a_valid[3];
  assign part_soft_a_ready[3] = merge_a_ready[3];
  assign merge_a_data[3] = part_soft_a_data[3];
  assign merge_b_valid[3] = part_soft_b_valid[3];
  assign part_soft_b_ready[3] = merge_b_ready[3];
  assign merge_b_data[3] = part_soft_b_data[3];

  // MERGES
  deint_merge u_merge_a (
    .clock(top_clock),
    .reset_n(core_reset_n),
    .symbol_start(symbol_start),
    .merged(merged_a),
    .in_valid(merge_a_valid),
    .in_ready(merge_a_ready),
    .in_data(merge_a_data),
    .layer_valid(layer_a_valid),
    .layer_ready(layer_a_ready),
    .layer_soft(layer_a_soft),
    .layer_start(layer_a_start)
  );

  deint_merge u_merge_b (
    .clock(top_clock),
    .reset_n(core_reset_n),
    .symbol_start(symbol_start),
    .merged(merged_b),
    .in_valid(merge_b_valid),
    .in_ready(merge_b_ready),
    .in_data(merge_b_data),
    .layer_valid(layer_b_valid),
    .layer_ready(layer_b_ready),
    .layer_soft(layer_b_soft),
    .layer_start(layer_b_start)
  );

endmodule
