`timescale 1ns / 1ps

module spc_tb;
  import spc_tb_pkg::*;
  import spc_tb_env_pkg::*;

  spc_tb_if bus ();

  spc_top dut (
    .core_clk(bus.core_clk),
    .ctl_clk(bus.ctl_clk),
    .tck(bus.tck),
    .rst_n(bus.rst_n),
    .trst_n(bus.trst_n),
    .tms(bus.tms),
    .tdi(bus.tdi),
    .tdo(bus.tdo),
    .scan_en(bus.scan_en),
    .test_mode(bus.test_mode),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out),
    .hi_valid(bus.hi_valid),
    .hi_ready(bus.hi_ready),
    .hi_data(bus.hi_data),
    .hi_stripe(bus.hi_stripe),
    .hi_drive(bus.hi_drive),
    .hi_row(bus.hi_row),
    .hi_nsym(bus.hi_nsym),
    .hi_full(bus.hi_full),
    .hi_close(bus.hi_close),
    .hi_last(bus.hi_last),
    .dr_valid(bus.dr_valid),
    .dr_ready(bus.dr_ready),
    .dr_data(bus.dr_data),
    .dr_stripe(bus.dr_stripe),
    .dr_drive(bus.dr_drive),
    .dr_row(bus.dr_row),
    .dr_nsym(bus.dr_nsym),
    .dr_last(bus.dr_last),
    .eg_valid(bus.eg_valid),
    .eg_ready(bus.eg_ready),
    .eg_data(bus.eg_data),
    .eg_stripe(bus.eg_stripe),
    .eg_drive(bus.eg_drive),
    .eg_row(bus.eg_row),
    .eg_last(bus.eg_last),
    .eg_end(bus.eg_end),
    .s_axi_awaddr(bus.s_axi_awaddr),
    .s_axi_awvalid(bus.s_axi_awvalid),
    .s_axi_awready(bus.s_axi_awready),
    .s_axi_wdata(bus.s_axi_wdata),
    .s_axi_wstrb(bus.s_axi_wstrb),
    .s_axi_wvalid(bus.s_axi_wvalid),
    .s_axi_wready(bus.s_axi_wready),
    .s_axi_bresp(bus.s_axi_bresp),
    .s_axi_bvalid(bus.s_axi_bvalid),
    .s_axi_bready(bus.s_axi_bready),
    .s_axi_araddr(bus.s_axi_araddr),
    .s_axi_arvalid(bus.s_axi_arvalid),
    .s_axi_arready(bus.s_axi_arready),
    .s_axi_rdata(bus.s_axi_rdata),
    .s_axi_rresp(bus.s_axi_rresp),
    .s_axi_rvalid(bus.s_axi_rvalid),
    .s_axi_rready(bus.s_axi_rready),
    .irq(bus.irq)
  );

  spc_env env;
  real period_ns;
  string test_name;
  int seed;
  longint limit_us;

  // clocks: ctl_clk is core_clk divided by two with rising edges aligned
  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    bus.core_clk = 0;
    bus.ctl_clk = 0;
    forever begin
      #(period_ns / 2.0);
      bus.core_clk = 1;
      bus.ctl_clk = ~bus.ctl_clk;
      #(period_ns / 2.0);
      bus.core_clk = 0;
    end
  end

  // tck runs on its own, with an odd phase offset; tck_stop holds it low, as IEEE 1149.1 allows
  initial begin
    bus.tck = 0;
    bus.tck_stop = 0;
    #3.7;
    forever begin
      #50;
      if (bus.tck || !bus.tck_stop) bus.tck = ~bus.tck;
    end
  end

  always @(posedge bus.core_clk) begin
    if (env != null) begin
      env.cycle++;
      env.model.cycle = env.cycle;
    end
  end

  // drivers and monitors act between clock edges
  always @(negedge bus.core_clk) begin
    if (env != null) env.negedge_step();
  end

  // vectors, read here because $readmemh needs a module array
  logic [127:0] vector_memory [0:7199];

  function automatic record_list load_records(string path, int count, int data_drives);
    word_t words [$];
    record_list result;
    for (int index = 0; index < 7200; index++) vector_memory[index] = '0;
    $readmemh(path, vector_memory);
    for (int index = 0; index < count * RECORD_WORDS; index++) words.push_back(vector_memory[index]);
    result = env.model.parse_records(words, count, data_drives, path);
    env.drain_model_errors();
    return result;
  endfunction

  initial begin
    bus.hi_valid = 0;
    bus.dr_valid = 0;
    bus.eg_ready = 0;
    bus.rst_n = 0;
    bus.trst_n = 0;
    bus.tms = 1;
    bus.tdi = 0;
    bus.scan_en = 0;
    bus.test_mode = 0;
    bus.scan_in = '0;
    bus.s_axi_awvalid = 0;
    bus.s_axi_wvalid = 0;
    bus.s_axi_bready = 0;
    bus.s_axi_arvalid = 0;
    bus.s_axi_rready = 0;
    bus.s_axi_awaddr = '0;
    bus.s_axi_wdata = '0;
    bus.s_axi_wstrb = '0;
    bus.s_axi_araddr = '0;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    env = new(bus, seed, test_name);
    if ($test$plusargs("keep_going")) env.keep_going = 1;
    limit_us = 2000;
    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL watchdog: test %s not finished in %0d us (case %s)", test_name, limit_us, env.case_name);
        env.stopped = 1;
        $finish;
      end
    join_none
    for (int data_drives = 2; data_drives <= 5; data_drives++)
      env.full_records[data_drives] = load_records($sformatf("tests/cases/full_dd%0d.hex", data_drives), 16, data_drives);
    env.partial_records = load_records("tests/cases/partial.hex", 32, 5);
    env.same_set_records = load_records("tests/cases/same_set.hex", 8, 5);
    foreach (env.same_set_records[index])
      if (env.same_set_records[index].stripe[7:0] != env.same_set_records[0].stripe[7:0])
        env.fail("same_set.hex stripes do not share stripe[7:0]");
    env.run();
    if (env.stopped) begin
      $finish;
    end else if (env.failures > 0) begin
      $display("BENCH FAIL %0d failures in test %s", env.failures, test_name);
      $finish;
    end else begin
      $display("INFO test %s: %0d updates, %0d host beats, %0d egress beats, %0d core cycles", test_name,
               env.model.updates_finished, env.host_beats_accepted, env.egress_beats_taken, env.cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
