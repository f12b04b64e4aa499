// Four-slice signature-checked vector unit.
// The distributor feeds one decoded slot and its coefficients to all four slices in lockstep, the comparator turns
// their signatures into one verdict per block, and the result FIFO streams the checked results. The register file
// runs on axi_clk and reaches the core through a toggle handshake and registered configuration levels.
module vpu_top (
  input  logic         clk,
  input  logic         rst_n,

  // sample buffer
  input  logic [127:0] sb_data,
  input  logic         sb_valid,
  output logic         sb_ready,
  output logic         sb_release,
  output logic         sb_replay,

  // result stream
  output logic [127:0] rs_data,
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic         rs_last,
  output logic         rs_ok,

  // AXI4-Lite register file
  input  logic         axi_clk,
  input  logic         axi_aresetn,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // faults
  output logic         fault_mismatch,
  output logic         fault_fatal,
  output logic         fault_irq,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // resets
  // Both synchronizers assert and release synchronously; the slices take the core reset through one more register
  // beside each of them, so that all four leave reset in the same cycle.
  logic core_reset_n;
  logic axi_reset_n;

  vpu_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_reset_n(rst_n),
    .scan_mode(scan_mode),
    .sync_reset_n(core_reset_n)
  );

  vpu_reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .async_reset_n(axi_aresetn),
    .scan_mode(scan_mode),
    .sync_reset_n(axi_reset_n)
  );

  // register file, AXI side
  logic        cfg_run;
  logic [1:0]  cfg_op;
  logic        cfg_integrate;
  logic [3:0]  cfg_retry_limit;
  logic        req_toggle;
  logic        req_write;
  logic        req_fault;
  logic        req_inject;
  logic        req_coef;
  logic [7:0]  req_index;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack_toggle;
  logic [1:0]  ack_resp;
  logic [31:0] ack_rdata;
  logic        core_ready;
  logic [1:0]  unreleased;
  logic        mismatch;
  logic        fatal;
  logic        inject_lane;
  logic [7:0]  inject_slot;
  logic [7:0]  inject_count;
  logic [31:0] mismatch_count;
  logic [31:0] commit_count;
  logic [3:0]  last_fail;
  logic        slices_ready;

  assign core_ready = core_reset_n & slices_ready & ~fatal;

  vpu_regfile u_regfile (
    .axi_clk(axi_clk),
    .reset_n(axi_reset_n),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .cfg_run(cfg_run),
    .cfg_op(cfg_op),
    .cfg_integrate(cfg_integrate),
    .cfg_retry_limit(cfg_retry_limit),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_fault(req_fault),
    .req_inject(req_inject),
    .req_coef(req_coef),
    .req_index(req_index),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .ack_toggle(ack_toggle),
    .ack_resp(ack_resp),
    .ack_rdata(ack_rdata),
    .core_ready(core_ready),
    .unreleased(unreleased),
    .mismatch(mismatch),
    .fatal(fatal),
    .inject_lane(inject_lane),
    .inject_slot(inject_slot),
    .inject_count(inject_count),
    .mismatch_count(mismatch_count),
    .commit_count(commit_count),
    .last_fail(last_fail),
    .fault_mismatch(fault_mismatch),
    .fault_fatal(fault_fatal),
    .fault_irq(fault_irq)
  );

  // register file, core side
  logic        run;
  logic [1:0]  run_op_code;
  logic        run_integrate;
  logic [3:0]  retry_limit;
  logic        clear_mismatch;
  logic        clear_fatal;
  logic        inject_write;
  logic        coef_write_ok;
  logic        host_request;
  logic        host_write;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic        host_grant;
  logic        host_rvalid;
  logic [31:0] host_rdata;

  vpu_reg_bridge u_bridge (
    .clk(clk),
    .reset_n(core_reset_n),
    .axi_reset_n(axi_reset_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_fault(req_fault),
    .req_inject(req_inject),
    .req_coef(req_coef),
    .req_index(req_index),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .ack_toggle(ack_toggle),
    .ack_resp(ack_resp),
    .ack_rdata(ack_rdata),
    .cfg_run(cfg_run),
    .cfg_op(cfg_op),
    .cfg_integrate(cfg_integrate),
    .cfg_retry_limit(cfg_retry_limit),
    .run(run),
    .op_code(run_op_code),
    .op_integrate(run_integrate),
    .retry_limit(retry_limit),
    .clear_mismatch(clear_mismatch),
    .clear_fatal(clear_fatal),
    .inject_write(inject_write),
    .coef_write_ok(coef_write_ok),
    .host_request(host_request),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_grant(host_grant),
    .host_rvalid(host_rvalid),
    .host_rdata(host_rdata)
  );

  // coefficient tables
  logic        coef_flush;
  logic        coef_pop;
  logic [31:0] coef_head_a;
  logic [31:0] coef_head_b;
  logic [2:0]  coef_available;

  vpu_coef_tables u_coef (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .flush(coef_flush),
    .pop(coef_pop),
    .head_a(coef_head_a),
    .head_b(coef_head_b),
    .available(coef_available),
    .host_request(host_request),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_grant(host_grant),
    .host_rvalid(host_rvalid),
    .host_rdata(host_rdata)
  );

  // distributor
  logic         verdict_valid;
  logic         verdict_commit;
  logic [3:0]   ready_rise;
  logic         result_space;
  logic         bus_valid;
  logic         bus_first;
  logic         bus_last;
  logic [7:0]   bus_slot;
  logic [1:0]   bus_code;
  logic         bus_integrate;
  logic [2:0]   bus_acc;
  logic         bus_dump;
  logic         bus_inject_a;
  logic         bus_inject_b;
  logic [127:0] bus_sample;
  logic [31:0]  bus_coef_a;
  logic [31:0]  bus_coef_b;

  vpu_distributor u_distributor (
    .clk(clk),
    .reset_n(core_reset_n),
    .sb_data(sb_data),
    .sb_valid(sb_valid),
    .sb_ready(sb_ready),
    .sb_release(sb_release),
    .sb_replay(sb_replay),
    .run(run),
    .op_code(run_op_code),
    .op_integrate(run_integrate),
    .inject_write(inject_write),
    .inject_wdata(req_wdata),
    .inject_wstrb(req_wstrb),
    .inject_lane(inject_lane),
    .inject_slot(inject_slot),
    .inject_count(inject_count),
    .verdict_valid(verdict_valid),
    .verdict_commit(verdict_commit),
    .fatal(fatal),
    .slice_ready_rise(ready_rise),
    .result_space(result_space),
    .coef_flush(coef_flush),
    .coef_pop(coef_pop),
    .coef_head_a(coef_head_a),
    .coef_head_b(coef_head_b),
    .coef_available(coef_available),
    .bus_valid(bus_valid),
    .bus_first(bus_first),
    .bus_last(bus_last),
    .bus_slot(bus_slot),
    .bus_code(bus_code),
    .bus_integrate(bus_integrate),
    .bus_acc(bus_acc),
    .bus_dump(bus_dump),
    .bus_inject_a(bus_inject_a),
    .bus_inject_b(bus_inject_b),
    .bus_sample(bus_sample),
    .bus_coef_a(bus_coef_a),
    .bus_coef_b(bus_coef_b),
    .unreleased(unreleased),
    .slices_ready(slices_ready),
    .coef_write_ok(coef_write_ok)
  );

  // slices and the registers beside them
  logic [3:0]   slice_reset_n;
  logic [3:0]   op_valid;
  logic [3:0]   op_first;
  logic [3:0]   op_last;
  logic [7:0]   op_slot [4];
  logic [1:0]   op_code [4];
  logic [3:0]   op_integrate;
  logic [2:0]   op_acc [4];
  logic [3:0]   op_dump;
  logic [3:0]   op_inject_a;
  logic [3:0]   op_inject_b;
  logic [31:0]  op_sample [4];
  logic [31:0]  op_coef_a [4];
  logic [31:0]  op_coef_b [4];
  logic [3:0]   res_valid;
  logic [3:0]   res_last;
  logic [31:0]  res_data [4];
  logic [3:0]   sig_valid;
  logic [63:0]  sig_a [4];
  logic [63:0]  sig_b [4];
  logic [3:0]   vd_valid;
  logic [3:0]   vd_commit;
  logic [3:0]   st_ready;
  logic [3:0]   result_valid;
  logic [3:0]   result_last;
  logic [127:0] result_data;
  logic [3:0]   match_valid;
  logic [3:0]   match;

  // Scan chain c runs from scan_in[c] through chain c of each slice in turn to scan_out[c].
  logic [3:0]   chain [5];

  assign chain[0] = scan_in[3:0];

  // slice 0, north-west
  vpu_slice_port u_port0 (
    .clk(clk),
    .reset_n(core_reset_n),
    .bus_valid(bus_valid),
    .bus_first(bus_first),
    .bus_last(bus_last),
    .bus_slot(bus_slot),
    .bus_code(bus_code),
    .bus_integrate(bus_integrate),
    .bus_acc(bus_acc),
    .bus_dump(bus_dump),
    .bus_inject_a(bus_inject_a),
    .bus_inject_b(bus_inject_b),
    .bus_sample(bus_sample[32*0+:32]),
    .bus_coef_a(bus_coef_a),
    .bus_coef_b(bus_coef_b),
    .verdict_valid(verdict_valid),
    .verdict_commit(verdict_commit),
    .slice_reset_n(slice_reset_n[0]),
    .op_valid(op_valid[0]),
    .op_first(op_first[0]),
    .op_last(op_last[0]),
    .op_slot(op_slot[0]),
    .op_code(op_code[0]),
    .op_integrate(op_integrate[0]),
    .op_acc(op_acc[0]),
    .op_dump(op_dump[0]),
    .op_inject_a(op_inject_a[0]),
    .op_inject_b(op_inject_b[0]),
    .op_sample(op_sample[0]),
    .op_coef_a(op_coef_a[0]),
    .op_coef_b(op_coef_b[0]),
    .res_valid(res_valid[0]),
    .res_last(res_last[0]),
    .res_data(res_data[0]),
    .sig_valid(sig_valid[0]),
    .sig_a(sig_a[0]),
    .sig_b(sig_b[0]),
    .vd_valid(vd_valid[0]),
    .vd_commit(vd_commit[0]),
    .st_ready(st_ready[0]),
    .result_valid(result_valid[0]),
    .result_last(result_last[0]),
    .result_data(result_data[32*0+:32]),
    .match_valid(match_valid[0]),
    .match(match[0]),
    .ready_rise(ready_rise[0])
  );

  vpu_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_reset_n[0]),
    .op_valid(op_valid[0]),
    .op_first(op_first[0]),
    .op_last(op_last[0]),
    .op_slot(op_slot[0]),
    .op_code(op_code[0]),
    .op_integrate(op_integrate[0]),
    .op_acc(op_acc[0]),
    .op_dump(op_dump[0]),
    .op_inject_a(op_inject_a[0]),
    .op_inject_b(op_inject_b[0]),
    .op_sample(op_sample[0]),
    .op_coef_a(op_coef_a[0]),
    .op_coef_b(op_coef_b[0]),
    .res_valid(res_valid[0]),
    .res_last(res_last[0]),
    .res_data(res_data[0]),
    .sig_valid(sig_valid[0]),
    .sig_a(sig_a[0]),
    .sig_b(sig_b[0]),
    .vd_valid(vd_valid[0]),
    .vd_commit(vd_commit[0]),
    .st_ready(st_ready[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(chain[0]),
    .scan_out(chain[1])
  );

  // slice 1, north-east
  vpu_slice_port u_port1 (
    .clk(clk),
    .reset_n(core_reset_n),
    .bus_valid(bus_valid),
    .bus_first(bus_first),
    .bus_last(bus_last),
    .bus_slot(bus_slot),
    .bus_code(bus_code),
    .bus_integrate(bus_integrate),
    .bus_acc(bus_acc),
    .bus_dump(bus_dump),
    .bus_inject_a(bus_inject_a),
    .bus_inject_b(bus_inject_b),
    .bus_sample(bus_sample[32*1+:32]),
    .bus_coef_a(bus_coef_a),
    .bus_coef_b(bus_coef_b),
    .verdict_valid(verdict_valid),
    .verdict_commit(verdict_commit),
    .slice_reset_n(slice_reset_n[1]),
    .op_valid(op_valid[1]),
    .op_first(op_first[1]),
    .op_last(op_last[1]),
    .op_slot(op_slot[1]),
    .op_code(op_code[1]),
    .op_integrate(op_integrate[1]),
    .op_acc(op_acc[1]),
    .op_dump(op_dump[1]),
    .op_inject_a(op_inject_a[1]),
    .op_inject_b(op_inject_b[1]),
    .op_sample(op_sample[1]),
    .op_coef_a(op_coef_a[1]),
    .op_coef_b(op_coef_b[1]),
    .res_valid(res_valid[1]),
    .res_last(res_last[1]),
    .res_data(res_data[1]),
    .sig_valid(sig_valid[1]),
    .sig_a(sig_a[1]),
    .sig_b(sig_b[1]),
    .vd_valid(vd_valid[1]),
    .vd_commit(vd_commit[1]),
    .st_ready(st_ready[1]),
    .result_valid(result_valid[1]),
    .result_last(result_last[1]),
    .result_data(result_data[32*1+:32]),
    .match_valid(match_valid[1]),
    .match(match[1]),
    .ready_rise(ready_rise[1])
  );

  vpu_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_reset_n[1]),
    .op_valid(op_valid[1]),
    .op_first(op_first[1]),
    .op_last(op_last[1]),
    .op_slot(op_slot[1]),
    .op_code(op_code[1]),
    .op_integrate(op_integrate[1]),
    .op_acc(op_acc[1]),
    .op_dump(op_dump[1]),
    .op_inject_a(op_inject_a[1]),
    .op_inject_b(op_inject_b[1]),
    .op_sample(op_sample[1]),
    .op_coef_a(op_coef_a[1]),
    .op_coef_b(op_coef_b[1]),
    .res_valid(res_valid[1]),
    .res_last(res_last[1]),
    .res_data(res_data[1]),
    .sig_valid(sig_valid[1]),
    .sig_a(sig_a[1]),
    .sig_b(sig_b[1]),
    .vd_valid(vd_valid[1]),
    .vd_commit(vd_commit[1]),
    .st_ready(st_ready[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(chain[1]),
    .scan_out(chain[2])
  );

  // slice 2, south-west
  vpu_slice_port u_port2 (
    .clk(clk),
    .reset_n(core_reset_n),
    .bus_valid(bus_valid),
    .bus_first(bus_first),
    .bus_last(bus_last),
    .bus_slot(bus_slot),
    .bus_code(bus_code),
    .bus_integrate(bus_integrate),
    .bus_acc(bus_acc),
    .bus_dump(bus_dump),
    .bus_inject_a(bus_inject_a),
    .bus_inject_b(bus_inject_b),
    .bus_sample(bus_sample[32*2+:32]),
    .bus_coef_a(bus_coef_a),
    .bus_coef_b(bus_coef_b),
    .verdict_valid(verdict_valid),
    .verdict_commit(verdict_commit),
    .slice_reset_n(slice_reset_n[2]),
    .op_valid(op_valid[2]),
    .op_first(op_first[2]),
    .op_last(op_last[2]),
    .op_slot(op_slot[2]),
    .op_code(op_code[2]),
    .op_integrate(op_integrate[2]),
    .op_acc(op_acc[2]),
    .op_dump(op_dump[2]),
    .op_inject_a(op_inject_a[2]),
    .op_inject_b(op_inject_b[2]),
    .op_sample(op_sample[2]),
    .op_coef_a(op_coef_a[2]),
    .op_coef_b(op_coef_b[2]),
    .res_valid(res_valid[2]),
    .res_last(res_last[2]),
    .res_data(res_data[2]),
    .sig_valid(sig_valid[2]),
    .sig_a(sig_a[2]),
    .sig_b(sig_b[2]),
    .vd_valid(vd_valid[2]),
    .vd_commit(vd_commit[2]),
    .st_ready(st_ready[2]),
    .result_valid(result_valid[2]),
    .result_last(result_last[2]),
    .result_data(result_data[32*2+:32]),
    .match_valid(match_valid[2]),
    .match(match[2]),
    .ready_rise(ready_rise[2])
  );

  vpu_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_reset_n[2]),
    .op_valid(op_valid[2]),
    .op_first(op_first[2]),
    .op_last(op_last[2]),
    .op_slot(op_slot[2]),
    .op_code(op_code[2]),
    .op_integrate(op_integrate[2]),
    .op_acc(op_acc[2]),
    .op_dump(op_dump[2]),
    .op_inject_a(op_inject_a[2]),
    .op_inject_b(op_inject_b[2]),
    .op_sample(op_sample[2]),
    .op_coef_a(op_coef_a[2]),
    .op_coef_b(op_coef_b[2]),
    .res_valid(res_valid[2]),
    .res_last(res_last[2]),
    .res_data(res_data[2]),
    .sig_valid(sig_valid[2]),
    .sig_a(sig_a[2]),
    .sig_b(sig_b[2]),
    .vd_valid(vd_valid[2]),
    .vd_commit(vd_commit[2]),
    .st_ready(st_ready[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(chain[2]),
    .scan_out(chain[3])
  );

  // slice 3, south-east
  vpu_slice_port u_port3 (
    .clk(clk),
    .reset_n(core_reset_n),
    .bus_valid(bus_valid),
    .bus_first(bus_first),
    .bus_last(bus_last),
    .bus_slot(bus_slot),
    .bus_code(bus_code),
    .bus_integrate(bus_integrate),
    .bus_acc(bus_acc),
    .bus_dump(bus_dump),
    .bus_inject_a(bus_inject_a),
    .bus_inject_b(bus_inject_b),
    .bus_sample(bus_sample[32*3+:32]),
    .bus_coef_a(bus_coef_a),
    .bus_coef_b(bus_coef_b),
    .verdict_valid(verdict_valid),
    .verdict_commit(verdict_commit),
    .slice_reset_n(slice_reset_n[3]),
    .op_valid(op_valid[3]),
    .op_first(op_first[3]),
    .op_last(op_last[3]),
    .op_slot(op_slot[3]),
    .op_code(op_code[3]),
    .op_integrate(op_integrate[3]),
    .op_acc(op_acc[3]),
    .op_dump(op_dump[3]),
    .op_inject_a(op_inject_a[3]),
    .op_inject_b(op_inject_b[3]),
    .op_sample(op_sample[3]),
    .op_coef_a(op_coef_a[3]),
    .op_coef_b(op_coef_b[3]),
    .res_valid(res_valid[3]),
    .res_last(res_last[3]),
    .res_data(res_data[3]),
    .sig_valid(sig_valid[3]),
    .sig_a(sig_a[3]),
    .sig_b(sig_b[3]),
    .vd_valid(vd_valid[3]),
    .vd_commit(vd_commit[3]),
    .st_ready(st_ready[3]),
    .result_valid(result_valid[3]),
    .result_last(result_last[3]),
    .result_data(result_data[32*3+:32]),
    .match_valid(match_valid[3]),
    .match(match[3]),
    .ready_rise(ready_rise[3])
  );

  vpu_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_reset_n[3]),
    .op_valid(op_valid[3]),
    .op_first(op_first[3]),
    .op_last(op_last[3]),
    .op_slot(op_slot[3]),
    .op_code(op_code[3]),
    .op_integrate(op_integrate[3]),
    .op_acc(op_acc[3]),
    .op_dump(op_dump[3]),
    .op_inject_a(op_inject_a[3]),
    .op_inject_b(op_inject_b[3]),
    .op_sample(op_sample[3]),
    .op_coef_a(op_coef_a[3]),
    .op_coef_b(op_coef_b[3]),
    .res_valid(res_valid[3]),
    .res_last(res_last[3]),
    .res_data(res_data[3]),
    .sig_valid(sig_valid[3]),
    .sig_a(sig_a[3]),
    .sig_b(sig_b[3]),
    .vd_valid(vd_valid[3]),
    .vd_commit(vd_commit[3]),
    .st_ready(st_ready[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(chain[3]),
    .scan_out(chain[4])
  );

  // The top's own chain segments, and chain 4 in axi_clk, are stitched in the layout.
  assign scan_out = {1'b0, chain[4]};

  // comparator
  vpu_comparator u_comparator (
    .clk(clk),
    .reset_n(core_reset_n),
    .match_valid(match_valid),
    .match(match),
    .clear_mismatch(clear_mismatch),
    .clear_fatal(clear_fatal),
    .retry_limit(retry_limit),
    .verdict_valid(verdict_valid),
    .verdict_commit(verdict_commit),
    .mismatch(mismatch),
    .fatal(fatal),
    .mismatch_count(mismatch_count),
    .commit_count(commit_count),
    .last_fail(last_fail)
  );

  // result FIFO
  // The four slices run in lockstep, so slice 0 qualifies the beat.
  vpu_result_fifo u_result_fifo (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .write_valid(result_valid[0]),
    .write_last(result_last[0]),
    .write_data(result_data),
    .verdict_valid(verdict_valid),
    .verdict_commit(verdict_commit),
    .rs_data(rs_data),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_last(rs_last),
    .rs_ok(rs_ok),
    .space(result_space)
  );

endmodule
