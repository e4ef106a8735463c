`timescale 1ns / 1ps

package spc_tb_env_pkg;
  import spc_tb_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00c;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_ERR_INFO = 12'h014;
  localparam logic [11:0] REG_ERR_STRIPE = 12'h018;
  localparam logic [11:0] REG_ERR_COUNT = 12'h01c;
  localparam logic [11:0] REG_ABORT = 12'h020;
  localparam logic [11:0] REG_LOOKUP = 12'h024;
  localparam logic [11:0] REG_LOOKUP_RESULT = 12'h028;
  localparam logic [11:0] REG_INJECT = 12'h02c;
  localparam logic [11:0] REG_ENTRY_STATE0 = 12'h030;
  localparam logic [11:0] REG_ENTRY_STATE1 = 12'h034;
  localparam logic [11:0] REG_CNT_UPDATES = 12'h040;
  localparam logic [11:0] REG_CNT_BEATS_IN = 12'h044;
  localparam logic [11:0] REG_CNT_BEATS_OUT = 12'h048;

  localparam logic [31:0] ID_VALUE = 32'h5350_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1005_c001;

  localparam int SOURCE_TAG_PARITY = 1;
  localparam int SOURCE_ENTRY_PARITY = 2;
  localparam int SOURCE_SLOT_MISMATCH = 3;
  localparam int SOURCE_OVERWRITE = 4;
  localparam int SOURCE_INCOMPLETE = 5;
  localparam int SOURCE_STRAY_DELTA = 6;
  localparam int SOURCE_OVERFLOW = 7;
  localparam int SOURCE_FORMAT = 8;

  localparam int ENTRY_FREE = 0;
  localparam int ENTRY_OPEN = 1;
  localparam int ENTRY_CLOSED = 2;
  localparam int ENTRY_FLUSH = 3;
  localparam int ENTRY_ERROR = 4;

  localparam logic [2:0] TAG_OPEN = 3'b011;
  localparam logic [2:0] TAG_FLUSH = 3'b101;
  localparam logic [2:0] TAG_DONE = 3'b110;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;

  localparam int INIT_CYCLES = 256;
  localparam int RESET_CYCLES = 8;
  localparam int MBIST_PORTS = 20;

  localparam int AXI_TIMEOUT = 4000;

  // ABORT write's address handshake to irq with ABORT_DONE enabled, for an abort that takes effect at once
  localparam int SWEEP_MIN_CYCLES = 256;
  localparam int SWEEP_MAX_CYCLES = 300;

  // gaps from a drive point to the closing burst offered with an INJECT write, in core cycles, for the search of the flip cycle
  localparam int FLIP_GAP_FIRST = 0;
  localparam int FLIP_GAP_LAST = 8;

  class spc_env;
    virtual spc_tb_if vif;
    longint cycle;
    string axi_error_text;
    longint axi_quiet_violations;
    bit stopped;
    bit jtag_stop;
    longint jtag_steps;

    function new(virtual spc_tb_if bus, int seed_value, string name);
      vif = bus;
      seed = seed_value;
      test_name = name;
      cycle = 0;
      axi_error_text = "";
      axi_quiet_violations = 0;
      jtag_stop = 0;
      jtag_steps = 0;
      stopped = 0;
      bench_started = 0;
      keep_going = 0;
      failures = 0;
      case_failures = 0;
      case_name = "start";
      ready_high_count = 0;
      host_first_after_reset = -1;
      release_cycle = 0;
      for (int index = 0; index < 16; index++) begin
        group_first[index] = -1;
        group_last[index] = -1;
        group_beats[index] = 0;
      end
      rng = new(64'(seed) * 64'h1000_0001 + 64'(test_name.len()) * 64'h77 + 64'(test_name.getc(0)));
      model = new(rng);
      drive_delay_low = 0;
      drive_delay_high = 0;
      if ($value$plusargs("drive_delay=%d", drive_delay_high)) drive_delay_low = drive_delay_high;
      else void'($value$plusargs("drive_delay_max=%d", drive_delay_high));
      drive_delay_rng = new(64'(seed) * 64'h2000_0003 + 64'h5bd1_e995);
      traffic_defaults();
    endfunction

    function bit axi_quiet();
      return !vif.rst_n;
    endfunction

    // drive point: half a core cycle after the ctl_clk rising edge
    task axi_step();
      @(posedge vif.ctl_clk);
      @(negedge vif.core_clk);
    endtask

    // outputs are read 10 ps after the inputs change
    task axi_settle();
      #0.01;
    endtask

    task axi_idle();
      vif.s_axi_awvalid = 0;
      vif.s_axi_wvalid = 0;
      vif.s_axi_bready = 0;
      vif.s_axi_arvalid = 0;
      vif.s_axi_rready = 0;
    endtask

    // status: 0 done, 1 timeout, 2 reset, 3 protocol error
    task axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                         input int order, input int gap, input int bready_delay, output int status);
      bit aw_done;
      bit w_done;
      bit aw_fire;
      bit w_fire;
      bit b_seen;
      int cycles;
      status = 0;
      aw_done = 0;
      w_done = 0;
      b_seen = 0;
      cycles = 0;
      axi_step();
      if (!vif.rst_n) begin
        axi_idle();
        status = 2;
        return;
      end
      vif.s_axi_awaddr = address;
      vif.s_axi_wdata = data;
      vif.s_axi_wstrb = strobes;
      forever begin
        if (!vif.rst_n) begin
          axi_idle();
          status = 2;
          return;
        end
        if (!aw_done) vif.s_axi_awvalid = (order != 2) || (cycles >= gap);
        if (!w_done) vif.s_axi_wvalid = (order != 1) || (cycles >= gap);
        vif.s_axi_bready = (cycles >= bready_delay);
        axi_settle();
        aw_fire = vif.s_axi_awvalid && vif.s_axi_awready;
        w_fire = vif.s_axi_wvalid && vif.s_axi_wready;
        if (axi_quiet() && (aw_fire || w_fire)) axi_quiet_violations++;
        if (vif.s_axi_bvalid && !(aw_done && w_done)) begin
          axi_error_text = $sformatf("s_axi_bvalid before the address and data handshakes, address 0x%03x", address);
          axi_idle();
          status = 3;
          return;
        end
        if (b_seen && !vif.s_axi_bvalid) begin
          axi_error_text = $sformatf("s_axi_bvalid dropped before s_axi_bready, address 0x%03x", address);
          axi_idle();
          status = 3;
          return;
        end
        if (vif.s_axi_bvalid && vif.s_axi_bready) begin
          if (vif.s_axi_bresp != 2'b00) begin
            axi_error_text = $sformatf("s_axi_bresp %0d for address 0x%03x", vif.s_axi_bresp, address);
            status = 3;
          end
          axi_step();
          axi_idle();
          return;
        end
        b_seen = vif.s_axi_bvalid;
        axi_step();
        if (aw_fire) begin
          aw_done = 1;
          vif.s_axi_awvalid = 0;
          vif.s_axi_awaddr = rng.next();
        end
        if (w_fire) begin
          w_done = 1;
          vif.s_axi_wvalid = 0;
          vif.s_axi_wdata = rng.next();
          vif.s_axi_wstrb = rng.next();
        end
        cycles++;
        if (cycles > AXI_TIMEOUT) begin
          axi_error_text = $sformatf("write to 0x%03x not completed in %0d ctl_clk cycles", address, AXI_TIMEOUT);
          axi_idle();
          status = 1;
          return;
        end
      end
    endtask

    task axi_read(input logic [11:0] address, input int rready_delay, output logic [31:0] data, output int status);
      bit ar_done;
      bit r_seen;
      logic [31:0] r_held;
      int cycles;
      status = 0;
      ar_done = 0;
      r_seen = 0;
      cycles = 0;
      data = '0;
      r_held = '0;
      axi_step();
      if (!vif.rst_n) begin
        axi_idle();
        status = 2;
        return;
      end
      vif.s_axi_araddr = address;
      forever begin
        if (!vif.rst_n) begin
          axi_idle();
          status = 2;
          return;
        end
        if (!ar_done) vif.s_axi_arvalid = 1;
        vif.s_axi_rready = ar_done && (cycles >= rready_delay);
        axi_settle();
        if (vif.s_axi_rvalid && !ar_done && !(vif.s_axi_arvalid && vif.s_axi_arready)) begin
          axi_error_text = $sformatf("s_axi_rvalid before the address handshake, address 0x%03x", address);
          axi_idle();
          status = 3;
          return;
        end
        if (r_seen && (!vif.s_axi_rvalid || vif.s_axi_rdata != r_held)) begin
          axi_error_text = $sformatf("read data of 0x%03x changed or dropped before s_axi_rready", address);
          axi_idle();
          status = 3;
          return;
        end
        if (vif.s_axi_rvalid && vif.s_axi_rready) begin
          data = vif.s_axi_rdata;
          if (vif.s_axi_rresp != 2'b00) begin
            axi_error_text = $sformatf("s_axi_rresp %0d for address 0x%03x", vif.s_axi_rresp, address);
            status = 3;
          end
          axi_step();
          axi_idle();
          return;
        end
        r_seen = vif.s_axi_rvalid && ar_done;
        r_held = vif.s_axi_rdata;
        if (axi_quiet() && vif.s_axi_arvalid && vif.s_axi_arready) axi_quiet_violations++;
        if (vif.s_axi_arvalid && vif.s_axi_arready) begin
          axi_step();
          ar_done = 1;
          vif.s_axi_arvalid = 0;
          vif.s_axi_araddr = rng.next();
        end else begin
          axi_step();
        end
        cycles++;
        if (cycles > AXI_TIMEOUT) begin
          axi_error_text = $sformatf("read of 0x%03x not completed in %0d ctl_clk cycles", address, AXI_TIMEOUT);
          axi_idle();
          status = 1;
          return;
        end
      end
    endtask

    // two writes; the second's data is offered from the cycle after the first's data handshake,
    // before the first response, which AXI4-Lite allows. status as for axi_write
    task axi_write_overlapped(input logic [11:0] first_address, input logic [31:0] first_data,
                              input logic [11:0] second_address, input logic [31:0] second_data,
                              input int address_gap, output int status);
      logic [11:0] addresses [$];
      logic [31:0] data [$];
      bit aw_fire;
      bit w_fire;
      int addresses_taken;
      int data_taken;
      int responses;
      int cycles;
      status = 0;
      addresses = '{first_address, second_address};
      data = '{first_data, second_data};
      addresses_taken = 0;
      data_taken = 0;
      responses = 0;
      cycles = 0;
      axi_step();
      forever begin
        if (!vif.rst_n) begin
          axi_idle();
          status = 2;
          return;
        end
        vif.s_axi_awvalid = (addresses.size() > 0) && (cycles >= address_gap);
        if (addresses.size() > 0) vif.s_axi_awaddr = addresses[0];
        vif.s_axi_wvalid = data.size() > 0;
        if (data.size() > 0) begin
          vif.s_axi_wdata = data[0];
          vif.s_axi_wstrb = 4'hf;
        end
        vif.s_axi_bready = 1;
        axi_settle();
        aw_fire = vif.s_axi_awvalid && vif.s_axi_awready;
        w_fire = vif.s_axi_wvalid && vif.s_axi_wready;
        // a response needs a write whose address and data were both taken earlier
        if (vif.s_axi_bvalid && (responses >= addresses_taken || responses >= data_taken)) begin
          axi_error_text = $sformatf("s_axi_bvalid for response %0d with %0d addresses and %0d data taken",
                                     responses + 1, addresses_taken, data_taken);
          axi_idle();
          status = 3;
          return;
        end
        if (vif.s_axi_bvalid && vif.s_axi_bresp != 2'b00) begin
          axi_error_text = $sformatf("s_axi_bresp %0d in overlapped writes", vif.s_axi_bresp);
          status = 3;
        end
        if (vif.s_axi_bvalid) responses++;
        axi_step();
        if (aw_fire) begin
          addresses_taken++;
          void'(addresses.pop_front());
        end
        if (w_fire) begin
          data_taken++;
          void'(data.pop_front());
        end
        if (responses == 2) begin
          axi_idle();
          return;
        end
        cycles++;
        if (cycles > AXI_TIMEOUT) begin
          axi_error_text = $sformatf("overlapped writes to 0x%03x and 0x%03x: %0d responses in %0d ctl_clk cycles",
                                     first_address, second_address, responses, AXI_TIMEOUT);
          axi_idle();
          status = 1;
          return;
        end
      end
    endtask

    // tms and tdi change 1 ns after the falling edge, tdo is read at the rising edge
    task jtag_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
      @(negedge vif.tck);
      #1;
      vif.tms = tms_value;
      vif.tdi = tdi_value;
      @(posedge vif.tck);
      tdo_value = vif.tdo;
      jtag_steps++;
    endtask

    task jtag_idle(input int count);
      bit unused;
      for (int index = 0; index < count; index++) jtag_step(0, 0, unused);
    endtask

    // five cycles with tms high reach Test-Logic-Reset from any state
    task jtag_reset();
      bit unused;
      jtag_stop = 0;
      for (int index = 0; index < 5; index++) jtag_step(1, 0, unused);
      jtag_step(0, 0, unused);
    endtask

    task jtag_ir_scan(input logic [3:0] code, output logic [3:0] captured);
      bit unused;
      bit value;
      captured = '0;
      jtag_step(1, 0, unused);
      jtag_step(1, 0, unused);
      jtag_step(0, 0, unused);
      jtag_step(0, 0, unused);
      for (int index = 0; index < 4; index++) begin
        if (jtag_stop) return;
        jtag_step(index == 3, code[index], value);
        captured[index] = value;
      end
      jtag_step(1, 0, unused);
      jtag_step(0, 0, unused);
    endtask

    task jtag_dr_shift(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
      bit unused;
      bit value;
      data_out = '0;
      jtag_step(1, 0, unused);
      jtag_step(0, 0, unused);
      jtag_step(0, 0, unused);
      for (int index = 0; index < length; index++) begin
        if (jtag_stop) return;
        jtag_step(index == length - 1, data_in[index], value);
        data_out[index] = value;
      end
    endtask

    task jtag_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
      bit unused;
      jtag_dr_shift(length, data_in, data_out);
      if (jtag_stop) return;
      jtag_step(1, 0, unused);
      jtag_step(0, 0, unused);
    endtask

    // shift, then wait in Pause-DR until dr_resume
    task jtag_dr_pause(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
      bit unused;
      jtag_dr_shift(length, data_in, data_out);
      if (jtag_stop) return;
      jtag_step(0, 0, unused);
      jtag_step(0, 0, unused);
    endtask

    task jtag_resume();
      bit unused;
      jtag_step(1, 0, unused);
      jtag_step(1, 0, unused);
      jtag_step(0, 0, unused);
    endtask

    // Capture-DR, Exit1-DR, Update-DR: no bit shifted
    task jtag_dr_no_shift();
      bit unused;
      jtag_step(1, 0, unused);
      jtag_step(0, 0, unused);
      jtag_step(1, 0, unused);
      jtag_step(1, 0, unused);
      jtag_step(0, 0, unused);
    endtask

    // the shift leaves through Exit1-DR after bit split - 1, waits in Pause-DR and returns through Exit2-DR
    task jtag_dr_split(input int length, input int split, input logic [255:0] data_in, output logic [255:0] data_out);
      bit unused;
      bit value;
      data_out = '0;
      jtag_step(1, 0, unused);
      jtag_step(0, 0, unused);
      jtag_step(0, 0, unused);
      for (int index = 0; index < length; index++) begin
        jtag_step(index == split - 1 || index == length - 1, data_in[index], value);
        data_out[index] = value;
        if (index == split - 1) begin
          jtag_step(0, 0, unused);
          jtag_step(0, 0, unused);
          jtag_step(1, 0, unused);
          jtag_step(0, 0, unused);
        end
      end
      jtag_step(1, 0, unused);
      jtag_step(0, 0, unused);
    endtask

    // run state
    string test_name;
    int seed;
    random_source rng;
    string case_name;
    bit keep_going;
    int failures;
    int case_failures;
    bit bench_started;
    longint release_cycle;

    // failures are reported from the clocked process, which keeps the code at each call small
    string failure_reasons [$];
    longint failure_cycles [$];

    function void fail(string reason);
      failure_reasons.push_back(reason);
      failure_cycles.push_back(cycle);
    endfunction

    function void report_failures();
      string reason;
      longint at;
      while (failure_reasons.size() > 0) begin
        reason = failure_reasons.pop_front();
        at = failure_cycles.pop_front();
        failures++;
        case_failures++;
        if (stopped) return;
        if (!keep_going) begin
          $display("BENCH FAIL %s: %s (seed %0d, cycle %0d)", case_name, reason, seed, at);
          stopped = 1;
          $finish;
          return;
        end
        if (case_failures <= 4) $display("CASE %s FAIL %s (cycle %0d)", case_name, reason, at);
      end
    endfunction

    function void info(string text);
      if (stopped) return;
      $display("INFO %s", text);
    endfunction

    task case_begin(string name);
      case_name = name;
      case_failures = 0;
    endtask

    task case_end();
      @(negedge vif.core_clk);
      #0.05;
      if (stopped) return;
      if (case_failures == 0) $display("CASE %s PASS", case_name);
      else $display("CASE %s FAIL", case_name);
      // diagnosis only: start the next case from a reset
      if (case_failures != 0 && keep_going) recover();
      case_name = "between cases";
    endtask

    task recover();
      core_reset(RESET_CYCLES);
      traffic_defaults();
      cycles(INIT_CYCLES + 20);
      csr_write(REG_IRQ_STATUS, 32'h3);
    endtask

    task cycles(int count);
      repeat (count) @(negedge vif.core_clk);
    endtask

    bench_model model;

    function void drain_model_errors();
      while (model.errors.size() > 0) fail(model.errors.pop_front());
    endfunction

    function stripe_image drive_image(bit [31:0] stripe);
      return model.drive_image(stripe);
    endfunction

    function void load_drive_image(bit [31:0] stripe, stripe_image image);
      model.load_drive_image(stripe, image);
    endfunction

    function bit [19:0] symbol_mask(int row, int drive);
      return evenodd::symbol_mask(row, drive);
    endfunction

    function update_state full_update(string name, bit [31:0] stripe, int data_drives);
      return model.full_update(name, stripe, data_drives);
    endfunction

    function update_state partial_update(string name, bit [31:0] stripe, bit [19:0] mask);
      return model.partial_update(name, stripe, mask);
    endfunction

    function update_state record_update(string name, vector_record record, bit [31:0] stripe, bit full);
      return model.record_update(name, record, stripe, full);
    endfunction

    function void copy_data(update_state target, update_state source);
      model.copy_data(target, source);
    endfunction

    function void retire(update_state update);
      model.retire(update);
    endfunction

    function host_list plan_bursts(update_state update, int plan);
      return model.plan_bursts(update, plan);
    endfunction

    function host_burst new_host_burst(update_state update, int drive, int row, int nsym);
      return model.new_host_burst(update, drive, row, nsym);
    endfunction

    function host_list interleave(host_list lists [$]);
      return model.interleave(lists);
    endfunction

    function void push_drive(bit [31:0] stripe, int drive, int row, int nsym, update_state owner);
      model.drive_queue.push_back(model.drive_read(stripe, drive, row, nsym, owner));
    endfunction

    function string describe(update_state update);
      return model.describe(update);
    endfunction

    function void check_consistent(bit [31:0] stripe, int data_drives, string what);
      if (!model.consistent(stripe, data_drives))
        fail($sformatf("%s: drive contents of stripe 0x%08x are not a valid EVENODD stripe after its updates", what, stripe));
    endfunction

    record_list full_records [2:5];
    record_list partial_records;
    record_list same_set_records;

    longint host_beats_accepted;
    longint egress_beats_taken;

    // host driver
    host_burst host_queue [$];
    host_burst host_current;
    // explicit flag: Verilator 5.046 dropped a null test of host_current in a compound condition
    bit host_busy;
    int host_beat;
    bit host_presenting;
    bit host_fire;
    bit host_pause;
    int host_gap;
    int host_gap_percent;
    bit host_garbage;
    int host_wait;
    int host_wait_limit;
    longint host_first_after_reset;
    // throughput per measurement group
    longint group_first [16];
    longint group_last [16];
    longint group_beats [16];
    int host_group;

    function void host_idle_values();
      vif.hi_valid = 0;
      vif.hi_data = host_garbage ? rng.word() : '0;
      vif.hi_stripe = host_garbage ? rng.next() : '0;
      vif.hi_drive = host_garbage ? rng.next() : '0;
      vif.hi_row = host_garbage ? rng.next() : '0;
      vif.hi_nsym = host_garbage ? rng.next() : '0;
      vif.hi_full = host_garbage ? rng.chance(50) : 0;
      vif.hi_close = 0;
      vif.hi_last = 0;
    endfunction

    function void host_present();
      host_burst burst;
      int beats;
      burst = host_current;
      beats = burst.beat_count();
      vif.hi_valid = 1;
      vif.hi_data = burst.beats[host_beat];
      if (host_beat == 0 || !host_garbage) begin
        vif.hi_stripe = burst.stripe;
        vif.hi_drive = burst.drive[2:0];
        vif.hi_row = burst.row[1:0];
        vif.hi_nsym = burst.nsym[1:0];
        vif.hi_full = (host_beat == 0) ? burst.full : 1'b0;
      end else begin
        vif.hi_stripe = rng.next();
        vif.hi_drive = rng.next();
        vif.hi_row = rng.next();
        vif.hi_nsym = rng.next();
        vif.hi_full = rng.chance(50);
      end
      vif.hi_close = burst.close && (host_beat == beats - 1);
      vif.hi_last = burst.last_flags[host_beat];
    endfunction

    function void host_accept();
      host_burst burst;
      update_state owner;
      burst = host_current;
      owner = burst.owner;
      host_beats_accepted++;
      if (host_first_after_reset < 0) host_first_after_reset = cycle;
      if (host_group >= 0) begin
        if (group_first[host_group] < 0) group_first[host_group] = cycle;
        group_last[host_group] = cycle;
        group_beats[host_group]++;
      end
      if (host_beat == 0) burst.header_cycle = cycle;
      if (owner != null) begin
        owner.opened = 1;
        owner.beats_accepted++;
        if (owner.first_accept_cycle < 0) owner.first_accept_cycle = cycle;
      end
      host_presenting = 0;
      if (host_beat % 4 == 3 && owner != null)
        owner.accepted[evenodd::symbol_bit(burst.row + host_beat / 4, burst.drive)] = 1'b1;
      if (host_beat == burst.beat_count() - 1) begin
        if (owner != null && burst.close) model.on_close(owner);
        host_current = null;
        host_busy = 0;
      end else begin
        host_beat++;
      end
    endfunction

    function void host_step();
      if (host_fire) host_accept();
      host_fire = 0;
      if (!host_busy && !host_pause && host_queue.size() > 0) begin
        host_current = host_queue.pop_front();
        host_busy = 1;
        host_group = host_current.group;
        host_beat = 0;
        host_presenting = 0;
        host_gap = host_current.gap_before;
      end
      if (!host_busy) begin
        host_idle_values();
        return;
      end
      if (!host_presenting) begin
        if (host_beat == host_current.hold_before_beat) begin
          host_idle_values();
          return;
        end
        if (host_gap > 0) begin
          host_gap--;
          host_idle_values();
          return;
        end
        if (host_gap_percent > 0 && rng.chance(host_gap_percent)) begin
          host_idle_values();
          return;
        end
        host_present();
        host_presenting = 1;
        host_wait = 0;
      end else begin
        host_wait++;
        if (host_wait == host_wait_limit) begin
          info(model.pending_report());
          fail($sformatf("host beat %0d of a burst of stripe 0x%08x drive %0d row %0d not accepted in %0d cycles",
                         host_beat, host_current.stripe, host_current.drive, host_current.row, host_wait_limit));
        end
      end
    endfunction

    function bit host_idle();
      return !host_busy && host_queue.size() == 0;
    endfunction

    // drive-read driver
    drive_burst drive_current;
    bit drive_busy;
    int drive_beat;
    bit drive_presenting;
    bit drive_fire;
    bit drive_shuffle;
    int drive_gap;
    int drive_gap_percent;
    int drive_wait;
    // idle cycles before every drive-read header (+drive_delay=N, or 0 to N with +drive_delay_max=N), from a
    // random source of their own, so that runs without them keep their traffic
    int drive_delay_low;
    int drive_delay_high;
    random_source drive_delay_rng;

    function void drive_idle_values();
      vif.dr_valid = 0;
      vif.dr_data = host_garbage ? rng.word() : '0;
      vif.dr_stripe = host_garbage ? rng.next() : '0;
      vif.dr_drive = host_garbage ? rng.next() : '0;
      vif.dr_row = host_garbage ? rng.next() : '0;
      vif.dr_nsym = host_garbage ? rng.next() : '0;
      vif.dr_last = 0;
    endfunction

    function void drive_present();
      drive_burst burst;
      burst = drive_current;
      vif.dr_valid = 1;
      vif.dr_data = burst.beats[drive_beat];
      if (drive_beat == 0 || !host_garbage) begin
        vif.dr_stripe = burst.stripe;
        vif.dr_drive = burst.drive[2:0];
        vif.dr_row = burst.row[1:0];
        vif.dr_nsym = burst.nsym[1:0];
      end else begin
        vif.dr_stripe = rng.next();
        vif.dr_drive = rng.next();
        vif.dr_row = rng.next();
        vif.dr_nsym = rng.next();
      end
      vif.dr_last = burst.last_flags[drive_beat];
    endfunction

    function void drive_accept();
      drive_burst burst;
      update_state owner;
      burst = drive_current;
      owner = burst.owner;
      drive_presenting = 0;
      if (drive_beat == burst.beat_count() - 1) begin
        if (owner != null) begin
          owner.deltas_pending--;
          if (owner.deltas_pending == 0) begin
            owner.input_done = 1;
            owner.input_done_cycle = cycle;
          end
        end
        drive_current = null;
        drive_busy = 0;
      end else begin
        drive_beat++;
      end
    endfunction

    function int drive_pick();
      int eligible [$];
      foreach (model.drive_queue[index])
        if (model.drive_queue[index].owner == null || !model.drive_queue[index].owner.hold_deltas) begin
          eligible.push_back(index);
          if (!drive_shuffle) break;
        end
      if (eligible.size() == 0) return -1;
      if (!drive_shuffle) return eligible[0];
      return eligible[rng.below(eligible.size())];
    endfunction

    function void drive_step();
      int pick;
      if (drive_fire) drive_accept();
      drive_fire = 0;
      if (!drive_busy && model.drive_queue.size() > 0) begin
        pick = drive_pick();
        if (pick >= 0) begin
          drive_current = model.drive_queue[pick];
          drive_busy = 1;
          model.drive_queue.delete(pick);
          drive_beat = 0;
          drive_presenting = 0;
          drive_gap = drive_current.gap_before;
          if (drive_delay_high > 0) drive_gap += drive_delay_rng.range(drive_delay_low, drive_delay_high);
        end
      end
      if (!drive_busy) begin
        drive_idle_values();
        return;
      end
      if (!drive_presenting) begin
        if (drive_gap > 0) begin
          drive_gap--;
          drive_idle_values();
          return;
        end
        if (drive_gap_percent > 0 && rng.chance(drive_gap_percent)) begin
          drive_idle_values();
          return;
        end
        drive_present();
        drive_presenting = 1;
        drive_wait = 0;
      end else begin
        drive_wait++;
        if (drive_wait == host_wait_limit)
          fail($sformatf("drive-read beat %0d of stripe 0x%08x drive %0d row %0d not accepted in %0d cycles",
                         drive_beat, drive_current.stripe, drive_current.drive, drive_current.row, host_wait_limit));
      end
    endfunction

    function bit drive_idle();
      return !drive_busy && model.drive_queue.size() == 0;
    endfunction

    // egress monitor
    int egress_beat;
    logic [31:0] egress_tag_stripe;
    logic [2:0] egress_tag_drive;
    logic [1:0] egress_tag_row;
    word_t egress_words [4];
    bit egress_stalled;
    logic [127:0] egress_held_data;
    logic [39:0] egress_held_tags;
    bit egress_block;
    int egress_hold;
    int egress_ready_percent;
    int egress_take_limit;

    function void egress_drive();
      if (egress_block || egress_hold > 0 || egress_take_limit == 0) begin
        if (egress_hold > 0) egress_hold--;
        vif.eg_ready = 0;
      end else begin
        vif.eg_ready = (egress_ready_percent >= 100) ? 1'b1 : rng.chance(egress_ready_percent);
      end
    endfunction

    function void egress_sample();
      logic [39:0] tags;
      tags = {vif.eg_stripe, 1'b0, vif.eg_drive, vif.eg_row, vif.eg_last, vif.eg_end};
      if (!vif.rst_n) begin
        egress_stalled = 0;
        return;
      end
      if (egress_stalled && (!vif.eg_valid || vif.eg_data != egress_held_data || tags != egress_held_tags))
        fail("egress beat changed or was withdrawn before eg_ready");
      if (vif.eg_valid && vif.eg_ready) begin
        egress_beats_taken++;
        if (egress_take_limit > 0) egress_take_limit--;
        if (vif.eg_drive != DRIVE_P && vif.eg_drive != DRIVE_Q)
          fail($sformatf("egress drive %0d (stripe 0x%08x row %0d beat %0d)", vif.eg_drive, vif.eg_stripe, vif.eg_row, egress_beat));
        if (egress_beat == 0) begin
          egress_tag_stripe = vif.eg_stripe;
          egress_tag_drive = vif.eg_drive;
          egress_tag_row = vif.eg_row;
        end else if (vif.eg_stripe != egress_tag_stripe || vif.eg_drive != egress_tag_drive || vif.eg_row != egress_tag_row) begin
          fail($sformatf("egress tags changed within a burst at beat %0d", egress_beat));
        end
        if (vif.eg_last != (egress_beat == 3)) fail($sformatf("eg_last %0d on egress beat %0d", vif.eg_last, egress_beat));
        if (vif.eg_end && !vif.eg_last) fail("eg_end without eg_last");
        egress_words[egress_beat] = vif.eg_data;
        if (egress_beat == 3) begin
          egress_beat = 0;
          model.egress_burst(egress_tag_stripe, int'(egress_tag_drive), int'(egress_tag_row), egress_words, vif.eg_end);
        end else begin
          egress_beat++;
        end
      end
      egress_stalled = vif.eg_valid && !vif.eg_ready;
      egress_held_data = vif.eg_data;
      egress_held_tags = tags;
    endfunction

    // ports behind a reset stay closed during the reset and the tag initialization
    longint ready_high_count;

    function void reset_checks();
      bit closed;
      closed = !vif.rst_n || (cycle - release_cycle < INIT_CYCLES);
      if (closed) begin
        if (vif.hi_ready) fail("hi_ready high during reset or tag initialization");
        if (vif.dr_ready) fail("dr_ready high during reset or tag initialization");
        if (vif.eg_valid) fail("eg_valid high during reset or tag initialization");
      end
      if (vif.hi_ready || vif.dr_ready) ready_high_count++;
    endfunction

    task negedge_step();
      if (bench_started) begin
        host_step();
        drive_step();
        egress_drive();
        #0.01;
        host_fire = vif.hi_valid && vif.hi_ready && vif.rst_n;
        drive_fire = vif.dr_valid && vif.dr_ready && vif.rst_n;
        egress_sample();
        reset_checks();
        model.cycle = cycle;
        drain_model_errors();
        report_failures();
      end
    endtask

    function void push_bursts(host_list bursts);
      foreach (bursts[index]) host_queue.push_back(bursts[index]);
    endfunction

    function void push_group(host_list bursts, int group);
      foreach (bursts[index]) begin
        bursts[index].group = group;
        host_queue.push_back(bursts[index]);
      end
    endfunction

    task wait_host_idle(int limit);
      int count;
      count = 0;
      while (!host_idle() || host_presenting) begin
        @(negedge vif.core_clk);
        count++;
        if (count > limit) begin
          fail($sformatf("host queue not drained in %0d cycles (%0d bursts left)", limit, host_queue.size()));
          return;
        end
      end
      cycles(2);
    endtask

    task wait_drive_idle(int limit);
      int count;
      count = 0;
      while (!drive_idle()) begin
        @(negedge vif.core_clk);
        count++;
        if (count > limit) begin
          fail($sformatf("drive-read queue not drained in %0d cycles (%0d bursts left)", limit, model.drive_queue.size()));
          return;
        end
      end
      cycles(2);
    endtask

    task wait_finished(update_state update, int limit);
      int count;
      count = 0;
      while (!update.finished) begin
        @(negedge vif.core_clk);
        count++;
        if (count > limit) begin
          fail($sformatf("update not finished in %0d cycles: %s", limit, describe(update)));
          return;
        end
      end
    endtask

    task wait_opened(update_state update, int limit);
      int count;
      count = 0;
      while (!update.opened) begin
        @(negedge vif.core_clk);
        count++;
        if (count > limit) begin
          fail($sformatf("first burst not accepted in %0d cycles: %s", limit, describe(update)));
          return;
        end
      end
    endtask

    task wait_closed(update_state update, int limit);
      int count;
      count = 0;
      while (!update.closed) begin
        @(negedge vif.core_clk);
        count++;
        if (count > limit) begin
          fail($sformatf("hi_close beat not accepted in %0d cycles: %s", limit, describe(update)));
          return;
        end
      end
    endtask

    task wait_inputs(update_state update, int limit);
      int count;
      count = 0;
      while (!(update.closed && update.deltas_pending == 0)) begin
        @(negedge vif.core_clk);
        count++;
        if (count > limit) begin
          fail($sformatf("deltas not accepted in %0d cycles: %s", limit, describe(update)));
          return;
        end
      end
    endtask

    task wait_quiet(int limit);
      int count;
      count = 0;
      while (!host_idle() || host_presenting || !drive_idle() || model.active.size() > 0) begin
        @(negedge vif.core_clk);
        count++;
        if (count > limit) begin
          info(model.pending_report());
          fail($sformatf("traffic not finished in %0d cycles: %0d host bursts, %0d drive-read bursts, %0d updates pending",
                         limit, host_queue.size(), model.drive_queue.size(), model.active.size()));
          return;
        end
      end
      cycles(4);
    endtask

    function void flush_traffic();
      host_queue.delete();
      host_current = null;
      host_busy = 0;
      host_presenting = 0;
      host_fire = 0;
      model.drive_queue.delete();
      drive_current = null;
      drive_busy = 0;
      drive_presenting = 0;
      drive_fire = 0;
      model.active.delete();
      egress_beat = 0;
      egress_stalled = 0;
      model.updates_finished = 0;
      host_beats_accepted = 0;
      egress_beats_taken = 0;
      host_first_after_reset = -1;
      vif.hi_valid = 0;
      vif.dr_valid = 0;
    endfunction

    // control port
    int axi_delay_max;

    task csr_write_strobes(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
      int status;
      axi_write(address, data, strobes, rng.below(3), rng.range(0, 2), rng.range(0, axi_delay_max), status);
      if (status != 0) fail(axi_error_text);
    endtask

    task csr_write(logic [11:0] address, logic [31:0] data);
      csr_write_strobes(address, data, 4'hf);
    endtask

    task csr_read(logic [11:0] address, output logic [31:0] data);
      int status;
      axi_read(address, rng.range(0, axi_delay_max), data, status);
      if (status != 0) fail(axi_error_text);
    endtask

    task csr_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
      logic [31:0] value;
      csr_read(address, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, address, value, expected, mask));
    endtask

    task wait_idle_status(int limit);
      logic [31:0] status;
      int count;
      count = 0;
      forever begin
        csr_read(REG_STATUS, status);
        if (status[2] && status[8:4] == 0 && !status[0] && !status[1]) return;
        count++;
        if (count > limit) begin
          fail($sformatf("STATUS 0x%08x: block not idle", status));
          return;
        end
        cycles(8);
      end
    endtask

    task set_data_drives(int data_drives);
      wait_quiet(20000);
      wait_idle_status(200);
      csr_write(REG_CONFIG, data_drives);
      csr_expect(REG_CONFIG, 32'h7, data_drives, "CONFIG after write");
    endtask

    task entry_states(output logic [3:0] states [16]);
      logic [31:0] low;
      logic [31:0] high;
      csr_read(REG_ENTRY_STATE0, low);
      csr_read(REG_ENTRY_STATE1, high);
      for (int entry = 0; entry < 8; entry++) begin
        states[entry] = low[entry * 4 +: 4];
        states[entry + 8] = high[entry * 4 +: 4];
      end
    endtask

    task find_entry(int state, output int entry);
      logic [3:0] states [16];
      int found;
      entry_states(states);
      entry = -1;
      found = 0;
      for (int index = 0; index < 16; index++)
        if (states[index] == state) begin
          entry = index;
          found++;
        end
      if (found != 1) fail($sformatf("%0d lock entries in state %0d, expected exactly one", found, state));
    endtask

    task wait_error(int limit, output logic [31:0] error_info);
      logic [31:0] status;
      int count;
      count = 0;
      error_info = '0;
      forever begin
        csr_read(REG_IRQ_STATUS, status);
        if (status[0]) break;
        count++;
        if (count > limit) begin
          fail("no error logged");
          return;
        end
        cycles(4);
      end
      csr_read(REG_ERR_INFO, error_info);
      if (!error_info[31]) fail($sformatf("IRQ_STATUS.ERROR set but ERR_INFO 0x%08x is not valid", error_info));
    endtask

    task expect_error(int source, logic [31:0] stripe, output logic [31:0] error_info);
      logic [31:0] logged_stripe;
      wait_error(400, error_info);
      csr_read(REG_ERR_STRIPE, logged_stripe);
      if (error_info[11:8] != source)
        fail($sformatf("error source %0d logged (ERR_INFO 0x%08x, ERR_STRIPE 0x%08x), expected source %0d for stripe 0x%08x",
                       error_info[11:8], error_info, logged_stripe, source, stripe));
      if (logged_stripe != stripe)
        fail($sformatf("ERR_STRIPE 0x%08x, expected 0x%08x (source %0d)", logged_stripe, stripe, source));
    endtask

    task expect_no_error(string what);
      logic [31:0] status;
      logic [31:0] error_info;
      csr_read(REG_IRQ_STATUS, status);
      if (status[0]) begin
        csr_read(REG_ERR_INFO, error_info);
        fail($sformatf("%s: unexpected error, ERR_INFO 0x%08x", what, error_info));
      end
    endtask

    task clear_error();
      csr_write(REG_IRQ_STATUS, 32'h1);
      csr_expect(REG_ERR_INFO, 32'h8000_0000, 32'h0, "ERR_INFO after clearing the log");
      csr_expect(REG_IRQ_STATUS, 32'h1, 32'h0, "IRQ_STATUS.ERROR after clearing");
    endtask

    task read_count(output logic [31:0] count);
      csr_read(REG_ERR_COUNT, count);
    endtask

    function logic [31:0] abort_command(logic [31:0] error_info);
      logic [31:0] command;
      command = '0;
      command[3:0] = error_info[3:0];
      command[5:4] = error_info[5:4];
      command[15:8] = error_info[27:20];
      command[16] = error_info[7];
      return command;
    endfunction

    task abort_wait(int limit, string what);
      logic [31:0] status;
      int count;
      count = 0;
      forever begin
        csr_read(REG_IRQ_STATUS, status);
        if (status[1]) return;
        count++;
        if (count > limit) begin
          fail($sformatf("%s: ABORT_DONE not set", what));
          return;
        end
        cycles(4);
      end
    endtask

    task abort_from_log(logic [31:0] error_info, int limit);
      csr_write(REG_ABORT, abort_command(error_info));
      abort_wait(limit, $sformatf("ABORT 0x%08x", abort_command(error_info)));
      csr_write(REG_IRQ_STATUS, 32'h3);
      csr_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after clearing ERROR and ABORT_DONE");
    endtask

    task lookup(logic [31:0] stripe, output logic [31:0] result);
      int count;
      csr_write(REG_LOOKUP, stripe);
      count = 0;
      forever begin
        csr_read(REG_LOOKUP_RESULT, result);
        if (result[31]) return;
        count++;
        if (count > 40) begin
          fail($sformatf("LOOKUP of 0x%08x: DONE not set", stripe));
          return;
        end
      end
    endtask

    task expect_lookup(logic [31:0] stripe, bit hit, string what);
      logic [31:0] result;
      lookup(stripe, result);
      if (result[30] != hit)
        fail($sformatf("%s: LOOKUP of 0x%08x gives HIT %0d (result 0x%08x), expected %0d", what, stripe, result[30], result, hit));
    endtask

    // the lock entry and tag way of an open update, from LOOKUP_RESULT
    task open_entry_of(logic [31:0] stripe, output int entry, output int way, input string what);
      logic [31:0] result;
      logic [3:0] states [16];
      lookup(stripe, result);
      entry = result[24:21];
      way = result[29:28];
      if (!result[30] || result[27:25] != TAG_OPEN)
        fail($sformatf("%s: LOOKUP of 0x%08x gives 0x%08x, expected HIT with state OPEN", what, stripe, result));
      entry_states(states);
      if (states[entry] != ENTRY_OPEN)
        fail($sformatf("%s: LOOKUP names entry %0d, which ENTRY_STATE shows in state %0d", what, entry, states[entry]));
    endtask

    task expect_log_entry(logic [31:0] error_info, int entry, int way, string what);
      if (!error_info[6] || error_info[3:0] != entry)
        fail($sformatf("%s: ERR_INFO 0x%08x gives ENTRY_VALID %0d ENTRY %0d, expected entry %0d", what, error_info,
                       error_info[6], error_info[3:0], entry));
      if (!error_info[7] || error_info[5:4] != way)
        fail($sformatf("%s: ERR_INFO 0x%08x gives WAY_VALID %0d WAY %0d, expected way %0d", what, error_info,
                       error_info[7], error_info[5:4], way));
    endtask

    task expect_entry_state(int entry, int state, string what);
      logic [3:0] states [16];
      entry_states(states);
      if (states[entry] != state) fail($sformatf("%s: entry %0d in state %0d, expected %0d", what, entry, states[entry], state));
    endtask

    task check_counters(string what);
      logic [31:0] value;
      csr_read(REG_CNT_UPDATES, value);
      if (value != model.updates_finished[31:0]) fail($sformatf("%s: CNT_UPDATES %0d, bench saw %0d", what, value, model.updates_finished));
      csr_read(REG_CNT_BEATS_IN, value);
      if (value != host_beats_accepted[31:0]) fail($sformatf("%s: CNT_BEATS_IN %0d, bench saw %0d", what, value, host_beats_accepted));
      csr_read(REG_CNT_BEATS_OUT, value);
      if (value != egress_beats_taken[31:0]) fail($sformatf("%s: CNT_BEATS_OUT %0d, bench saw %0d", what, value, egress_beats_taken));
    endtask

    // jtag
    logic [3:0] jtag_ir;

    task jtag_select(logic [3:0] code);
      logic [3:0] captured;
      jtag_ir_scan(code, captured);
      jtag_ir = code;
    endtask

    task jtag_idcode(string what);
      logic [255:0] data_out;
      jtag_select(IR_IDCODE);
      jtag_dr(32, 256'h0, data_out);
      if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("%s: IDCODE 0x%08x", what, data_out[31:0]));
    endtask

    task mbist_control(logic [3:0] value, output logic [3:0] captured);
      logic [255:0] data_out;
      if (jtag_ir != IR_MBIST_CTRL) jtag_select(IR_MBIST_CTRL);
      jtag_dr(4, {252'h0, value}, data_out);
      captured = data_out[3:0];
    endtask

    task mbist_status(output logic [203:0] status);
      logic [255:0] data_out;
      if (jtag_ir != IR_MBIST_STAT) jtag_select(IR_MBIST_STAT);
      jtag_dr(204, 256'h0, data_out);
      status = data_out[203:0];
    endtask

    task mbist_wait_done(int limit_cycles, output logic [203:0] status, output longint took);
      longint start;
      start = cycle;
      forever begin
        mbist_status(status);
        if (status[0]) break;
        if (cycle - start > limit_cycles) begin
          fail($sformatf("MBIST DONE not set in %0d core cycles (MBIST_STAT[3:0] %b)", limit_cycles, status[3:0]));
          return;
        end
        cycles(400);
      end
      took = cycle - start;
    endtask

    task mbist_expect_quiet(int length, string what);
      logic [31:0] status;
      for (int index = 0; index < length; index++) begin
        csr_read(REG_STATUS, status);
        if (status[1]) begin
          fail($sformatf("%s: STATUS.MBIST_BUSY set, a test started", what));
          return;
        end
        cycles(40);
      end
    endtask

    // resets
    task core_reset(int length);
      @(negedge vif.core_clk);
      #1;
      vif.rst_n = 0;
      flush_traffic();
      repeat (length) @(posedge vif.core_clk);
      @(negedge vif.core_clk);
      #1;
      vif.rst_n = 1;
      release_cycle = cycle;
      host_first_after_reset = -1;
    endtask

    task tap_reset(int tck_cycles);
      @(negedge vif.tck);
      #10;
      vif.trst_n = 0;
      jtag_stop = 1;
      #(100.0 * tck_cycles);
      vif.trst_n = 1;
      jtag_ir = IR_IDCODE;
    endtask

    // trst_n while tck is held low, as IEEE 1149.1 allows; tck restarts one period after the release
    task tap_reset_tck_stopped(int tck_cycles);
      @(negedge vif.tck);
      vif.tck_stop = 1;
      #100;
      vif.trst_n = 0;
      jtag_stop = 1;
      #(100.0 * tck_cycles);
      vif.trst_n = 1;
      jtag_ir = IR_IDCODE;
      #100;
      vif.tck_stop = 0;
    endtask

    task wait_init();
      cycles(INIT_CYCLES + 8);
      wait_idle_status(100);
    endtask

    task power_on();
      vif.rst_n = 0;
      vif.trst_n = 0;
      vif.scan_en = 0;
      vif.test_mode = 0;
      vif.scan_in = '0;
      release_cycle = 0;
      bench_started = 1;
      flush_traffic();
      #250;
      vif.trst_n = 1;
      jtag_ir = IR_IDCODE;
      repeat (RESET_CYCLES + 4) @(posedge vif.core_clk);
      @(negedge vif.core_clk);
      #1;
      vif.rst_n = 1;
      release_cycle = cycle;
      wait_init();
      jtag_reset();
    endtask

    task run_and_check(host_list bursts, int limit);
      push_bursts(bursts);
      wait_quiet(limit);
    endtask

    // default traffic settings
    function void traffic_defaults();
      host_gap_percent = 0;
      host_garbage = 1;
      host_wait_limit = 40000;
      drive_shuffle = 1;
      drive_gap_percent = 0;
      egress_block = 0;
      egress_hold = 0;
      egress_ready_percent = 100;
      egress_take_limit = -1;
      host_pause = 0;
      host_group = -1;
      axi_delay_max = 2;
    endfunction

    function bit [31:0] fresh_stripe(int tag, int set);
      return {8'h70 + tag[7:0], rng.next() & 24'hffff, 8'h00} | set[7:0];
    endfunction

    task final_checks(bit errors_expected);
      logic [31:0] value;
      case_begin("final_state");
      wait_quiet(40000);
      wait_idle_status(200);
      check_counters("end of run");
      if (!errors_expected) begin
        csr_expect(REG_ERR_COUNT, 32'hffff, 32'h0, "ERR_COUNT at the end of the run");
        csr_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS at the end of the run");
      end
      if (axi_quiet_violations != 0) fail($sformatf("%0d AXI handshakes during reset or tag initialization", axi_quiet_violations));
      case_end();
    endtask

    // workload: back-to-back full stripes, egress always ready
    function int figure(int first_group, int last_group);
      longint beats;
      longint span;
      beats = 0;
      for (int group = first_group; group <= last_group; group++) beats += group_beats[group];
      span = group_last[last_group] - group_first[first_group] + 1;
      if (span <= 0 || group_first[first_group] < 0) return 0;
      return int'((1000 * beats) / span);
    endfunction

    task workload_part(int data_drives, int variants);
      update_state update;
      vector_record record;
      int group;
      for (int variant = 0; variant < 2 * variants; variant++)
        foreach (full_records[data_drives][index]) begin
          record = full_records[data_drives][index];
          group = 2 * (5 - data_drives) + (variant < variants ? 0 : 1);
          update = record_update($sformatf("workload dd%0d variant %0d record %0d", data_drives, variant, index), record,
                                 record.stripe ^ (32'(variant) << 24), 1);
          push_group(plan_bursts(update, variant < variants ? PLAN_DRIVE_MAJOR : PLAN_ROW_MAJOR), group);
        end
      wait_quiet(60000);
    endtask

    // one host beat per cycle on full stripes, in drive-major and in row-major order
    function void expect_full_rate(int data_drives);
      int group;
      group = 2 * (5 - data_drives);
      if (figure(group, group) < 1000 || figure(group + 1, group + 1) < 1000)
        fail($sformatf("sustained_beats_per_kcycle at DATA_DRIVES %0d: drive-major %0d, row-major %0d, expected 1000",
                       data_drives, figure(group, group), figure(group + 1, group + 1)));
    endfunction

    task workload_entries_held(int held);
      update_state update;
      update_state holders [$];
      vector_record record;
      logic [3:0] states [16];
      int closed;
      int group;
      group = 8 + held;
      for (int index = 0; index < held; index++) begin
        update = partial_update($sformatf("held %0d of %0d", index, held), fresh_stripe(90 + held, 8'h18 + index), symbol_mask(0, 0));
        update.hold_deltas = 1;
        push_bursts(plan_bursts(update, PLAN_DRIVE_MAJOR));
        wait_closed(update, 2000);
        holders.push_back(update);
      end
      cycles(20);
      entry_states(states);
      closed = 0;
      foreach (states[index]) if (states[index] == ENTRY_CLOSED) closed++;
      if (closed != held) fail($sformatf("%0d entries CLOSED with %0d updates waiting for deltas", closed, held));
      for (int variant = 0; variant < 4; variant++)
        foreach (full_records[2][index]) begin
          record = full_records[2][index];
          update = record_update($sformatf("entries held %0d variant %0d record %0d", held, variant, index), record,
                                 record.stripe ^ (32'(16 + 4 * held + variant) << 24), 1);
          push_group(plan_bursts(update, variant < 2 ? PLAN_DRIVE_MAJOR : PLAN_ROW_MAJOR), group);
        end
      wait_host_idle(20000);
      info($sformatf("sustained_beats_per_kcycle data_drives 2, %0d entries held: %0d", held, figure(group, group)));
      if (figure(group, group) < 1000)
        fail($sformatf("sustained_beats_per_kcycle %0d at DATA_DRIVES 2 with %0d entries held by closed updates, expected 1000",
                       figure(group, group), held));
      foreach (holders[index]) holders[index].hold_deltas = 0;
      wait_quiet(20000);
    endtask

    // one-symbol bursts of a full stripe in a random order, hi_full on the first and hi_close on the last
    function host_list random_symbol_order(update_state update);
      host_list bursts;
      bursts = plan_bursts(update, PLAN_ROW_MAJOR);
      bursts[0].full = 0;
      bursts[bursts.size() - 1].close = 0;
      random_order#(host_burst)::shuffle(rng, bursts);
      bursts[0].full = 1;
      bursts[bursts.size() - 1].close = 1;
      return bursts;
    endfunction

    // full stripes of consecutive stripe numbers, at least 2,048 host beats, measured in group 14
    task workload_random_order(int data_drives, output int value);
      update_state update;
      vector_record record;
      bit [31:0] base;
      int count;
      int group;
      group = 14;
      group_first[group] = -1;
      group_last[group] = -1;
      group_beats[group] = 0;
      count = (2048 + 16 * data_drives - 1) / (16 * data_drives);
      base = fresh_stripe(50 + data_drives, 0);
      for (int index = 0; index < count; index++) begin
        record = full_records[data_drives][index % full_records[data_drives].size()];
        update = record_update($sformatf("random symbol order dd%0d stripe %0d", data_drives, index), record,
                               base + 32'(index), 1);
        push_group(random_symbol_order(update), group);
      end
      wait_quiet(20000);
      value = figure(group, group);
      info($sformatf("sustained_beats_per_kcycle data_drives %0d random symbol order: %0d (%0d beats in %0d cycles)",
                     data_drives, value, group_beats[group], group_last[group] - group_first[group] + 1));
      if (value < 1000)
        fail($sformatf("sustained_beats_per_kcycle %0d at DATA_DRIVES %0d with one-symbol bursts in a random order, expected 1000",
                       value, data_drives));
    endtask

    task test_workload();
      int value;
      int lowest;
      int random_order [6];
      power_on();
      host_gap_percent = 0;
      egress_ready_percent = 100;

      case_begin("workload_dd5");
      workload_part(5, 2);
      value = figure(0, 1);
      info($sformatf("sustained_beats_per_kcycle data_drives 5: %0d (%0d beats in %0d cycles)", value,
                     group_beats[0] + group_beats[1], group_last[1] - group_first[0] + 1));
      case_end();

      case_begin("dr1_workload_orders");
      info($sformatf("sustained_beats_per_kcycle data_drives 5 drive-major: %0d", figure(0, 0)));
      info($sformatf("sustained_beats_per_kcycle data_drives 5 row-major: %0d", figure(1, 1)));
      expect_full_rate(5);
      case_end();

      for (int data_drives = 4; data_drives >= 2; data_drives--) begin
        case_begin($sformatf("workload_dd%0d", data_drives));
        set_data_drives(data_drives);
        workload_part(data_drives, 2);
        info($sformatf("sustained_beats_per_kcycle data_drives %0d: %0d (drive-major %0d, row-major %0d)", data_drives,
                       figure(2 * (5 - data_drives), 2 * (5 - data_drives) + 1), figure(2 * (5 - data_drives), 2 * (5 - data_drives)),
                       figure(2 * (5 - data_drives) + 1, 2 * (5 - data_drives) + 1)));
        expect_full_rate(data_drives);
        case_end();
      end

      // closed updates waiting for deltas hold the lowest entries, so the stream runs through every entry
      case_begin("workload_dd2_entries_held");
      for (int held = 0; held <= 5; held++) workload_entries_held(held);
      case_end();

      // one-symbol bursts of full stripes in a random order, stripe after stripe
      for (int data_drives = 2; data_drives <= 5; data_drives++) begin
        case_begin($sformatf("workload_dd%0d_random_symbol_order", data_drives));
        set_data_drives(data_drives);
        workload_random_order(data_drives, random_order[data_drives]);
        case_end();
      end

      // the figure is the lowest of every order and DATA_DRIVES value measured
      case_begin("rev5_5_workload_every_data_drives");
      lowest = random_order[2];
      for (int data_drives = 5; data_drives >= 2; data_drives--) begin
        info($sformatf("summary sustained_beats_per_kcycle data_drives %0d: %0d (random symbol order %0d)", data_drives,
                       figure(2 * (5 - data_drives), 2 * (5 - data_drives) + 1), random_order[data_drives]));
        if (random_order[data_drives] < lowest) lowest = random_order[data_drives];
      end
      for (int group = 0; group < 14; group++)
        if (figure(group, group) < lowest) lowest = figure(group, group);
      $display("FIGURE sustained_beats_per_kcycle %0d", lowest);
      set_data_drives(5);
      case_end();
      final_checks(0);
    endtask

    // partial updates from partial.hex
    task partial_pass(string name, int first, int step, int together, int plan, int delta_order);
      update_state update;
      update_list batch;
      host_list lists [$];
      vector_record record;
      case_begin(name);
      for (int index = first; index < partial_records.size(); index += step * together) begin
        batch.delete();
        lists.delete();
        for (int member = 0; member < together; member++) begin
          if (index + member * step >= partial_records.size()) break;
          record = partial_records[index + member * step];
          load_drive_image(record.stripe, record.old_image);
          update = record_update($sformatf("%s record %0d", name, record.index), record, record.stripe, 0);
          update.delta_order = delta_order;
          batch.push_back(update);
          lists.push_back(plan_bursts(update, plan));
        end
        push_bursts(interleave(lists));
        wait_quiet(20000);
        foreach (batch[member]) check_consistent(batch[member].stripe, 5, name);
      end
      case_end();
    endtask

    task test_partial();
      update_state full;
      update_state first;
      update_state second;
      update_state third;
      update_state fourth;
      bit [31:0] stripe;
      power_on();

      partial_pass("partial_data_first_deltas", 0, 1, 1, PLAN_DRIVE_MAJOR, DELTAS_DATA_FIRST);
      partial_pass("partial_parity_first_deltas", 0, 1, 1, PLAN_SHUFFLED, DELTAS_PARITY_FIRST);
      drive_gap_percent = 25;
      egress_ready_percent = 70;
      partial_pass("partial_random_deltas", 0, 1, 1, PLAN_ROW_MAJOR, DELTAS_RANDOM);
      partial_pass("partial_with_diagonal4", 0, 2, 1, PLAN_DRIVE_MAJOR, DELTAS_RANDOM);
      partial_pass("partial_without_diagonal4", 1, 2, 1, PLAN_DRIVE_MAJOR, DELTAS_RANDOM);
      host_gap_percent = 15;
      partial_pass("partial_interleaved_stripes", 0, 1, 4, PLAN_DRIVE_MAJOR, DELTAS_RANDOM);
      partial_pass("partial_interleaved_stripes_shuffled", 0, 1, 6, PLAN_SHUFFLED, DELTAS_RANDOM);
      traffic_defaults();

      // full, then partial updates that overlap it and each other, pushed back to back
      case_begin("rev5_4_deltas_read_after_close");
      for (int round = 0; round < 3; round++) begin
        stripe = fresh_stripe(4, 16 + round);
        egress_ready_percent = (round == 0) ? 100 : 40;
        full = full_update("rev5_4 full", stripe, 5);
        first = partial_update("rev5_4 first", stripe, symbol_mask(0, 0) | symbol_mask(1, 0));
        second = partial_update("rev5_4 second", stripe, symbol_mask(1, 2) | symbol_mask(3, 3));
        third = partial_update("rev5_4 third", stripe, symbol_mask(2, 0));
        fourth = partial_update("rev5_4 fourth", stripe, symbol_mask(0, 4) | symbol_mask(2, 2) | symbol_mask(3, 2));
        push_bursts(plan_bursts(full, PLAN_DRIVE_MAJOR));
        push_bursts(plan_bursts(first, PLAN_DRIVE_MAJOR));
        push_bursts(plan_bursts(second, PLAN_DRIVE_MAJOR));
        push_bursts(plan_bursts(third, PLAN_DRIVE_MAJOR));
        push_bursts(plan_bursts(fourth, PLAN_SHUFFLED));
        wait_quiet(20000);
        check_consistent(stripe, 5, "rev5_4");
      end
      traffic_defaults();
      case_end();
      final_checks(0);
    endtask

    // lock conflicts
    task hold_then_release(update_state first, update_state second, bit second_waits, string what, int gap = 0);
      host_list bursts;
      first.hold_deltas = 1;
      push_bursts(plan_bursts(first, PLAN_DRIVE_MAJOR));
      bursts = plan_bursts(second, PLAN_DRIVE_MAJOR);
      bursts[0].gap_before = gap;
      push_bursts(bursts);
      wait_closed(first, 3000);
      cycles(300);
      // the ingress buffer may take the waiting burst's first two beats before hi_ready falls
      if (second_waits && second.closed)
        fail($sformatf("%s: second update closed while the first (closed at cycle %0d) waits for deltas", what,
                       first.close_cycle));
      if (!second_waits && !second.closed) fail($sformatf("%s: disjoint second update did not open and close", what));
      if (first.finished) fail($sformatf("%s: first update finished without deltas", what));
      first.hold_deltas = 0;
      wait_finished(first, 4000);
      wait_finished(second, 4000);
      if (second_waits && second.close_cycle <= first.finish_cycle)
        fail($sformatf("%s: second update closed at cycle %0d before the first finished at cycle %0d", what,
                       second.close_cycle, first.finish_cycle));
      if (second_waits && first.input_done_cycle >= second.close_cycle)
        fail($sformatf("%s: deltas did not pass the waiting host burst", what));
      wait_quiet(4000);
    endtask

    task open_first_burst(update_state update, ref host_list rest);
      host_list bursts;
      bursts = plan_bursts(update, PLAN_WHOLE_DRIVES);
      host_queue.push_back(bursts[0]);
      rest.delete();
      for (int index = 1; index < bursts.size(); index++) rest.push_back(bursts[index]);
    endtask

    // holders unclosed updates of other sets, then four unclosed stripes of set 0xd5 and a fifth that must overflow
    task set_overflow_round(int holders, output int entry, output int way);
      update_state first;
      update_state waiting;
      update_state updates [$];
      host_list rests [$];
      host_list set_rests [$];
      host_list rest;
      logic [31:0] result;
      logic [31:0] error_info;
      entry = -1;
      way = 0;
      for (int index = 0; index < holders; index++) begin
        first = partial_update($sformatf("holder %0d of %0d", index, holders), fresh_stripe(21, 8'hd8 + index),
                               symbol_mask(0, 0) | symbol_mask(0, 1));
        open_first_burst(first, rest);
        updates.push_back(first);
        rests.push_back(rest);
      end
      for (int index = 0; index < 4; index++) begin
        first = partial_update($sformatf("set d5 stripe %0d after %0d holders", index, holders), fresh_stripe(22 + index, 8'hd5),
                               symbol_mask(1, 2) | symbol_mask(1, 3));
        open_first_burst(first, rest);
        wait_host_idle(4000);
        set_rests.push_back(rest);
        // the other entries are freed once the first stripe of the set has opened
        if (index == 0) begin
          lookup(first.stripe, result);
          entry = result[24:21];
          way = result[29:28];
          push_bursts(interleave(rests));
          foreach (updates[position]) wait_finished(updates[position], 6000);
        end
      end
      waiting = full_update($sformatf("set d5 fifth after %0d holders", holders), fresh_stripe(26, 8'hd5), 5);
      open_first_burst(waiting, rest);
      wait_host_idle(4000);
      expect_error(SOURCE_OVERFLOW, waiting.stripe, error_info);
      if (error_info[27:20] != 8'hd5) fail($sformatf("ERR_INFO.SET 0x%02x for the fifth stripe of set 0xd5", error_info[27:20]));
      clear_error();
      retire(waiting);
      push_bursts(interleave(set_rests));
      wait_quiet(20000);
      first = full_update($sformatf("set d5 fifth again after %0d holders", holders), waiting.stripe, 5);
      push_bursts(plan_bursts(first, PLAN_DRIVE_MAJOR));
      wait_quiet(4000);
      expect_no_error("set d5");
    endtask

    // U1 (closed, deltas held) in entry free_first, U2 (unclosed) in entry target; U1 ends while U2 is open.
    // Holders of other sets fill the table, so that each update finds one free entry.
    task first_ends_while_second_open_round(int target, int entries);
      update_state holders [$];
      host_list rests [$];
      host_list rest;
      host_list second_bursts;
      update_state first;
      update_state second;
      logic [31:0] result;
      bit [31:0] stripe;
      int free_first;
      int entry;
      int way;
      free_first = (target + 1) % entries;
      stripe = fresh_stripe(28, 8'h30 + target);
      for (int index = 0; index < entries; index++) begin
        first = partial_update($sformatf("holder %0d, U2 in entry %0d", index, target), fresh_stripe(29, 8'h40 + index),
                               symbol_mask(2, 3) | symbol_mask(2, 4));
        open_first_burst(first, rest);
        wait_host_idle(4000);
        holders.push_back(first);
        rests.push_back(rest);
      end
      push_bursts(rests[free_first]);
      wait_finished(holders[free_first], 4000);
      first = partial_update($sformatf("U1 (d0,r0), U2 in entry %0d", target), stripe, symbol_mask(0, 0));
      first.hold_deltas = 1;
      push_bursts(plan_bursts(first, PLAN_DRIVE_MAJOR));
      wait_closed(first, 4000);
      lookup(stripe, result);
      if (!result[30] || result[24:21] != free_first)
        fail($sformatf("LOOKUP 0x%08x of U1, the only free entry was %0d", result, free_first));
      push_bursts(rests[target]);
      wait_finished(holders[target], 4000);
      second = partial_update($sformatf("U2 (d1,r1) (d2,r1) in entry %0d", target), stripe, symbol_mask(1, 1) | symbol_mask(1, 2));
      second_bursts = plan_bursts(second, PLAN_WHOLE_DRIVES);
      host_queue.push_back(second_bursts[0]);
      wait_opened(second, 4000);
      wait_host_idle(4000);
      first.hold_deltas = 0;
      wait_finished(first, 4000);
      cycles(20);
      // the stripe's newest update is still open, so its way stays OPEN
      open_entry_of(stripe, entry, way, $sformatf("U2 in entry %0d after U1 ended", target));
      lookup(stripe, result);
      if (entry != target || result[19:0] != symbol_mask(1, 1))
        fail($sformatf("LOOKUP 0x%08x after U1 ended, expected SLOT %0d and DIRTY 0x%05x", result, target, symbol_mask(1, 1)));
      host_queue.push_back(second_bursts[1]);
      wait_finished(second, 4000);
      for (int index = 0; index < entries; index++)
        if (index != free_first && index != target) push_bursts(rests[index]);
      wait_quiet(10000);
      expect_no_error($sformatf("U2 in entry %0d joined after U1 ended", target));
      check_consistent(stripe, 5, $sformatf("U1 ends while U2 in entry %0d is open", target));
    endtask

    task test_lock();
      update_state first;
      update_state second;
      update_state base;
      update_state updates [$];
      update_state held [$];
      update_state waiting;
      host_list rests [$];
      host_list rest;
      bit [31:0] stripe;
      bit [31:0] stripes [$];
      logic [31:0] error_info;
      logic [31:0] value;
      logic [31:0] result;
      int open_entries;
      longint taken;
      int closed_count;
      int unclosed_count;
      vector_record record;
      bit [3:0] ways_seen;
      int entry;
      int way;
      power_on();

      case_begin("dr3_deltas_pass_waiting_host");
      stripe = 32'h0000_0007;
      base = full_update("stripe 7 full", stripe, 5);
      push_bursts(plan_bursts(base, PLAN_DRIVE_MAJOR));
      wait_quiet(4000);
      first = partial_update("dr3 U1 (d0,r0)", stripe, symbol_mask(0, 0));
      second = partial_update("dr3 U2 (d1,r0)", stripe, symbol_mask(0, 1));
      hold_then_release(first, second, 1, "dr3 back to back");
      first = partial_update("dr3 U1 (d0,r0)", stripe, symbol_mask(0, 0));
      second = partial_update("dr3 U2 (d1,r0)", stripe, symbol_mask(0, 1));
      hold_then_release(first, second, 1, "dr3 with a 40-cycle gap", 40);
      check_consistent(stripe, 5, "dr3");
      case_end();

      case_begin("lock_disjoint_updates_one_stripe");
      first = partial_update("disjoint U1 (d0,r0)", stripe, symbol_mask(0, 0));
      second = partial_update("disjoint U2 (d2,r1)", stripe, symbol_mask(1, 2));
      hold_then_release(first, second, 0, "disjoint");
      check_consistent(stripe, 5, "disjoint");
      case_end();

      case_begin("lock_diagonal4_locks_stripe");
      first = partial_update("adjuster U1 (d4,r0)", stripe, symbol_mask(0, 4));
      second = partial_update("adjuster U2 (d0,r1)", stripe, symbol_mask(1, 0));
      hold_then_release(first, second, 1, "first on diagonal 4");
      first = partial_update("adjuster U1 (d0,r1)", stripe, symbol_mask(1, 0));
      second = partial_update("adjuster U2 (d1,r3)", stripe, symbol_mask(3, 1));
      hold_then_release(first, second, 1, "second on diagonal 4");
      first = partial_update("full U1", stripe, symbol_mask(2, 3));
      second = full_update("full U2", stripe, 5);
      hold_then_release(first, second, 1, "second full");
      check_consistent(stripe, 5, "diagonal 4");
      case_end();

      case_begin("dr4_eight_unclosed_complete");
      rests.delete();
      updates.delete();
      for (int index = 0; index < 8; index++) begin
        record = full_records[5][index];
        first = record_update($sformatf("dr4 eight %0d", index), record, record.stripe ^ 32'h4400_0000, 1);
        updates.push_back(first);
        rests.push_back(plan_bursts(first, PLAN_SINGLE));
      end
      taken = host_beats_accepted;
      push_bursts(interleave(rests));
      // count from this case's start
      while (host_beats_accepted - taken < 8 * 4 * 3) cycles(1);
      csr_read(REG_STATUS, value);
      if (value[8:4] != 8) fail($sformatf("ENTRIES_USED %0d with eight unclosed updates", value[8:4]));
      wait_quiet(20000);
      case_end();

      // the ninth unclosed update overflows when N_OPEN is 8; find N_OPEN from where it overflows
      case_begin("dr4_overflow_past_entries");
      updates.delete();
      rests.delete();
      open_entries = 0;
      for (int index = 1; index <= 17; index++) begin
        stripe = 32'h4100_0000 | (32'(index) << 8) | (32'h40 + index);
        first = full_update($sformatf("dr4 unclosed %0d", index), stripe, 5);
        open_first_burst(first, rest);
        wait_host_idle(20000);
        cycles(30);
        csr_read(REG_IRQ_STATUS, value);
        if (value[0]) begin
          expect_error(SOURCE_OVERFLOW, stripe, error_info);
          if (index <= 8) fail($sformatf("overflow at unclosed update %0d, within the host contract", index));
          csr_read(REG_STATUS, value);
          open_entries = index - 1;
          if (value[8:4] != open_entries)
            fail($sformatf("ENTRIES_USED %0d when update %0d overflowed", value[8:4], index));
          info($sformatf("N_OPEN seen at the ports: %0d", open_entries));
          clear_error();
          retire(first);
          break;
        end
        updates.push_back(first);
        rests.push_back(rest);
      end
      if (open_entries == 0) fail("no overflow with 17 unclosed updates");
      expect_lookup(stripe, 0, "overflowed stripe");
      push_bursts(interleave(rests));
      wait_quiet(40000);
      first = full_update("dr4 overflowed stripe again", stripe, 5);
      push_bursts(plan_bursts(first, PLAN_DRIVE_MAJOR));
      wait_quiet(4000);
      expect_no_error("after overflow");
      case_end();

      // every entry held, one of them by a closed update: the next stripe waits
      case_begin("dr4_full_table_waits_for_closed");
      if (open_entries < 8) open_entries = 8;
      closed_count = (open_entries - 8 > 1) ? open_entries - 8 : 1;
      unclosed_count = open_entries - closed_count;
      held.delete();
      updates.delete();
      rests.delete();
      for (int index = 0; index < closed_count; index++) begin
        first = partial_update($sformatf("held closed %0d", index), 32'h4200_0000 | (32'(index) << 8) | (32'h60 + index),
                               symbol_mask(index % 4, 1));
        first.hold_deltas = 1;
        push_bursts(plan_bursts(first, PLAN_DRIVE_MAJOR));
        held.push_back(first);
      end
      for (int index = 0; index < unclosed_count; index++) begin
        first = full_update($sformatf("held unclosed %0d", index), 32'h4300_0000 | (32'(index) << 8) | (32'h80 + index), 5);
        open_first_burst(first, rest);
        updates.push_back(first);
        rests.push_back(rest);
      end
      wait_host_idle(20000);
      waiting = full_update("waits for an entry", 32'h4300_ff00 | 32'ha0, 5);
      push_bursts(plan_bursts(waiting, PLAN_DRIVE_MAJOR));
      cycles(300);
      // the ingress buffer may take the first two beats of the waiting burst
      if (waiting.beats_accepted > 2) fail("burst accepted with every lock entry held");
      expect_no_error("full lock table with a closed entry");
      held[0].hold_deltas = 0;
      wait_finished(held[0], 4000);
      wait_finished(waiting, 4000);
      foreach (held[index]) held[index].hold_deltas = 0;
      push_bursts(interleave(rests));
      wait_quiet(40000);
      expect_no_error("full lock table");
      case_end();

      // one set: four unclosed stripes complete, a fifth overflows
      case_begin("dr4_set_four_unclosed_fifth_overflows");
      updates.delete();
      rests.delete();
      for (int index = 0; index < 4; index++) begin
        first = record_update($sformatf("set unclosed %0d", index), same_set_records[index], same_set_records[index].stripe, 1);
        open_first_burst(first, rest);
        updates.push_back(first);
        rests.push_back(rest);
      end
      wait_host_idle(4000);
      first = record_update("set fifth", same_set_records[4], same_set_records[4].stripe, 1);
      open_first_burst(first, rest);
      wait_host_idle(4000);
      expect_error(SOURCE_OVERFLOW, same_set_records[4].stripe, error_info);
      if (error_info[27:20] != same_set_records[4].stripe[7:0]) fail($sformatf("ERR_INFO.SET 0x%02x", error_info[27:20]));
      clear_error();
      retire(first);
      push_bursts(interleave(rests));
      wait_quiet(20000);
      first = record_update("set fifth again", same_set_records[4], same_set_records[4].stripe, 1);
      push_bursts(plan_bursts(first, PLAN_DRIVE_MAJOR));
      wait_quiet(4000);
      expect_no_error("set limit");
      case_end();

      // one set: four stripes held by closed updates, the fifth waits
      case_begin("dr4_set_fifth_waits_for_closed");
      held.delete();
      for (int index = 0; index < 4; index++) begin
        first = partial_update($sformatf("set closed %0d", index), same_set_records[index].stripe, symbol_mask(index, 0));
        first.hold_deltas = 1;
        push_bursts(plan_bursts(first, PLAN_DRIVE_MAJOR));
        held.push_back(first);
      end
      waiting = partial_update("set fifth waits", same_set_records[4].stripe, symbol_mask(2, 2));
      push_bursts(plan_bursts(waiting, PLAN_DRIVE_MAJOR));
      cycles(400);
      if (waiting.beats_accepted > 2) fail("fifth stripe of a set accepted while four stripes of the set are held");
      expect_no_error("fifth stripe of a set with closed updates");
      held[2].hold_deltas = 0;
      wait_finished(held[2], 4000);
      wait_finished(waiting, 4000);
      foreach (held[index]) held[index].hold_deltas = 0;
      wait_quiet(10000);
      case_end();

      // one set: four unclosed stripes, the first opened while the entries below it were held; a fifth overflows.
      // Rounds repeat until the first stripe has held every way of the set from that entry.
      case_begin("lock_set_fifth_overflows_every_entry");
      base = full_update("set d5 finished", fresh_stripe(20, 8'hd5), 5);
      push_bursts(plan_bursts(base, PLAN_DRIVE_MAJOR));
      wait_quiet(4000);
      for (int holders = 0; holders < 8; holders++) begin
        ways_seen = '0;
        for (int round = 0; round < 8 && ways_seen != 4'hf; round++) begin
          set_overflow_round(holders, entry, way);
          if (entry == holders) ways_seen[way] = 1'b1;
        end
        info($sformatf("set d5: first stripe in entry %0d held ways %b", holders, ways_seen));
      end
      case_end();

      case_begin("lock_first_ends_while_second_open");
      for (int target = 0; target < open_entries; target++) first_ends_while_second_open_round(target, open_entries);
      case_end();

      // two disjoint updates of A and an ERROR way of B stay pinned while the set turns over
      case_begin("dr10_disjoint_updates_under_set_pressure");
      first = record_update("dr10 A full", same_set_records[0], same_set_records[0].stripe, 1);
      push_bursts(plan_bursts(first, PLAN_DRIVE_MAJOR));
      wait_quiet(4000);
      stripe = same_set_records[0].stripe;
      first = partial_update("dr10 A U1 (d0,r0)", stripe, symbol_mask(0, 0));
      second = partial_update("dr10 A U2 (d2,r1)", stripe, symbol_mask(1, 2));
      first.hold_deltas = 1;
      second.hold_deltas = 1;
      push_bursts(plan_bursts(first, PLAN_DRIVE_MAJOR));
      push_bursts(plan_bursts(second, PLAN_DRIVE_MAJOR));
      wait_closed(second, 4000);
      // B: an overwrite puts its update in ERROR
      base = partial_update("dr10 B overwrite", same_set_records[1].stripe, symbol_mask(1, 0));
      base.expect_error = 1;
      base.forbid_egress = 1;
      rest.delete();
      rest.push_back(new_host_burst(base, 0, 1, 0));
      rest.push_back(new_host_burst(base, 0, 1, 0));
      rest[1].close = 1;
      push_bursts(rest);
      expect_error(SOURCE_OVERWRITE, same_set_records[1].stripe, error_info);
      wait_inputs(base, 4000);
      for (int index = 2; index < 8; index++) begin
        waiting = record_update($sformatf("dr10 pressure %0d", index), same_set_records[index], same_set_records[index].stripe, 1);
        push_bursts(plan_bursts(waiting, PLAN_DRIVE_MAJOR));
        wait_finished(waiting, 6000);
      end
      expect_lookup(stripe, 1, "stripe A with two closed updates after set pressure");
      expect_lookup(same_set_records[1].stripe, 1, "stripe B in ERROR after set pressure");
      first.hold_deltas = 0;
      second.hold_deltas = 0;
      wait_finished(first, 4000);
      wait_finished(second, 4000);
      check_consistent(stripe, 5, "dr10 A");
      case_end();

      case_begin("dr10_error_way_survives_until_abort");
      lookup(same_set_records[1].stripe, result);
      if (!result[30]) fail("ERROR way of B evicted");
      info($sformatf("LOOKUP of the stripe in ERROR before abort: 0x%08x", result));
      abort_from_log(error_info, 200);
      retire(base);
      expect_lookup(same_set_records[1].stripe, 0, "stripe B after abort with INVALIDATE");
      first = partial_update("dr10 B reissue", same_set_records[1].stripe, symbol_mask(1, 0));
      copy_data(first, base);
      push_bursts(plan_bursts(first, PLAN_DRIVE_MAJOR));
      wait_quiet(4000);
      check_consistent(same_set_records[1].stripe, 5, "dr10 B");
      expect_no_error("dr10");
      case_end();
      final_checks(1);
    endtask
    // protocol model counterexample set-up: a closed holder of drive 1 row 1 whose deltas the drive channel holds, and
    // an update of drive 0 rows 0 and 1 that is to fail after its first burst
    task model_join_updates(input string label, input int seed, input logic [7:0] set, output update_state first,
                            output update_state second);
      bit [31:0] stripe;
      stripe = fresh_stripe(seed, set);
      first = partial_update({"model holder (d1,r1)", label}, stripe, symbol_mask(1, 1));
      first.hold_deltas = 1;
      push_bursts(plan_bursts(first, PLAN_SINGLE));
      wait_closed(first, 2000);
      second = partial_update({"model failed (d0,r0) (d0,r1)", label}, stripe, symbol_mask(0, 0) | symbol_mask(1, 0));
      second.expect_error = 1;
      second.forbid_egress = 1;
      second.send_deltas = 0;
    endtask

    // the failed update's closing burst (d0,r1) overlaps the holder, so it waits until the holder's deltas have come
    task model_join_close(update_state first, update_state second);
      host_list rest;
      rest.push_back(new_host_burst(second, 0, 1, 0));
      rest[0].close = 1;
      push_bursts(rest);
      cycles(100);
      if (second.closed) fail("hi_close of the failed update accepted while it overlaps a closed update waiting for deltas");
      first.hold_deltas = 0;
      wait_finished(first, 4000);
      wait_closed(second, 4000);
      cycles(40);
    endtask

    // the failed update's deltas one symbol per burst, so the lock check meets row 1 on its own
    task model_join_deltas(bit [31:0] stripe);
      for (int row = 1; row >= 0; row--) begin
        push_drive(stripe, 0, row, 0, null);
        push_drive(stripe, DRIVE_P, row, 0, null);
        push_drive(stripe, DRIVE_Q, row, 0, null);
      end
      wait_drive_idle(4000);
      cycles(40);
    endtask

    // the reissue of the failed update after its recovery; ERR_COUNT stays at expected
    task model_join_reissue(update_state second, input string label, input logic [31:0] expected);
      update_state retry;
      logic [31:0] count;
      retry = partial_update({"model failed reissue", label}, second.stripe, second.mask);
      copy_data(retry, second);
      push_bursts(plan_bursts(retry, PLAN_SINGLE));
      wait_quiet(4000);
      read_count(count);
      if (count != expected) fail($sformatf("ERR_COUNT %0d after the reissue, expected %0d", count, expected));
      check_consistent(second.stripe, 5, {"model error join", label});
      expect_no_error({"model error join", label});
    endtask

    // errors and recovery
    task test_errors();
      update_state update;
      update_state retry;
      update_state first;
      update_state second;
      host_list bursts;
      host_list rest;
      drive_burst duplicate;
      vector_record record;
      bit [31:0] stripe;
      logic [31:0] error_info;
      logic [31:0] second_info;
      logic [31:0] value;
      logic [31:0] count_before;
      logic [31:0] count_after;
      int entry;
      int way;
      int holder_entry;
      int holder_way;
      int second_entry;
      int sent;
      logic [3:0] states [16];
      longint taken;
      update_state fillers [$];
      host_list filler_rests [$];
      host_list rests_of_others [$];
      power_on();

      // tag parity on burst 1 of 3, bursts 2 and 3 and the deltas in flight
      case_begin("dr5_tag_parity_abort_reissue");
      record = partial_records[5];
      load_drive_image(record.stripe, record.old_image);
      update = record_update("dr5 first attempt", record, record.stripe, 0);
      update.expect_error = 1;
      update.forbid_egress = 1;
      bursts = plan_bursts(update, PLAN_SINGLE);
      if (bursts.size() != 3) fail("partial.hex record 5 does not give three bursts");
      csr_write(REG_INJECT, 32'h1);
      push_bursts(bursts);
      expect_error(SOURCE_TAG_PARITY, record.stripe, error_info);
      wait_inputs(update, 4000);
      cycles(40);
      abort_from_log(error_info, 200);
      retire(update);
      wait_idle_status(100);
      retry = record_update("dr5 reissue", record, record.stripe, 0);
      push_bursts(plan_bursts(retry, PLAN_DRIVE_MAJOR));
      wait_quiet(4000);
      expect_no_error("dr5 reissue");
      case_end();

      // a stripe bit of an open entry flips: the real stripe is flagged, no wrong parity leaves
      case_begin("dr7_entry_stripe_bit_flip");
      stripe = fresh_stripe(7, 8'h37);
      update = partial_update("dr7 first attempt", stripe, symbol_mask(0, 0) | symbol_mask(1, 0) | symbol_mask(3, 2));
      update.expect_error = 1;
      update.forbid_egress = 1;
      update.send_deltas = 0;
      rest.delete();
      rest.push_back(new_host_burst(update, 0, 0, 1));
      host_queue.push_back(rest[0]);
      wait_host_idle(2000);
      cycles(20);
      find_entry(ENTRY_OPEN, entry);
      csr_write(REG_INJECT, 32'h2 | (32'(entry) << 4) | (32'd3 << 8));
      expect_error(SOURCE_ENTRY_PARITY, stripe ^ 32'h8, error_info);
      if (error_info[3:0] != entry || !error_info[6]) fail($sformatf("ERR_INFO 0x%08x does not name entry %0d", error_info, entry));
      clear_error();
      rest.delete();
      rest.push_back(new_host_burst(update, 2, 3, 0));
      rest[0].close = 1;
      push_bursts(rest);
      wait_host_idle(2000);
      expect_error(SOURCE_SLOT_MISMATCH, stripe, second_info);
      csr_write(REG_IRQ_STATUS, 32'h1);
      abort_from_log(second_info, 200);
      abort_from_log(error_info, 200);
      retire(update);
      wait_idle_status(100);
      expect_lookup(stripe ^ 32'h8, 0, "stripe named by the flipped entry");
      retry = partial_update("dr7 reissue", stripe, update.mask);
      copy_data(retry, update);
      push_bursts(plan_bursts(retry, PLAN_DRIVE_MAJOR));
      wait_quiet(4000);
      expect_no_error("dr7 reissue");
      case_end();

      case_begin("errors_overwrite");
      stripe = fresh_stripe(8, 8'h38);
      update = partial_update("overwrite", stripe, symbol_mask(0, 1) | symbol_mask(1, 1));
      update.expect_error = 1;
      update.forbid_egress = 1;
      rest.delete();
      rest.push_back(new_host_burst(update, 1, 0, 1));
      rest.push_back(new_host_burst(update, 1, 1, 0));
      rest[1].close = 1;
      read_count(count_before);
      push_bursts(rest);
      expect_error(SOURCE_OVERWRITE, stripe, error_info);
      wait_inputs(update, 4000);
      cycles(40);
      read_count(count_after);
      if (count_after != count_before + 1) fail($sformatf("ERR_COUNT %0d -> %0d for one overwrite", count_before, count_after));
      abort_from_log(error_info, 200);
      retire(update);
      retry = partial_update("overwrite reissue", stripe, update.mask);
      copy_data(retry, update);
      push_bursts(plan_bursts(retry, PLAN_DRIVE_MAJOR));
      wait_quiet(4000);
      case_end();

      drive_shuffle = 0;
      case_begin("errors_stray_delta_no_update");
      stripe = fresh_stripe(9, 8'h39);
      read_count(count_before);
      push_drive(stripe, 0, 0, 0, null);
      expect_error(SOURCE_STRAY_DELTA, stripe, error_info);
      clear_error();
      read_count(count_after);
      if (count_after != count_before + 1) fail("ERR_COUNT not incremented by one stray delta");
      wait_idle_status(50);
      case_end();

      case_begin("errors_stray_delta_open_update");
      update = partial_update("stray open", stripe, symbol_mask(0, 0) | symbol_mask(2, 3));
      bursts = plan_bursts(update, PLAN_DRIVE_MAJOR);
      host_queue.push_back(bursts[0]);
      wait_host_idle(2000);
      push_drive(stripe, 0, 0, 0, null);
      expect_error(SOURCE_STRAY_DELTA, stripe, error_info);
      clear_error();
      host_queue.push_back(bursts[1]);
      wait_quiet(4000);
      expect_no_error("stray open");
      case_end();

      case_begin("errors_stray_delta_duplicate");
      update = partial_update("stray duplicate", stripe, symbol_mask(1, 1) | symbol_mask(1, 2));
      update.hold_deltas = 1;
      update.delta_order = DELTAS_DATA_FIRST;
      push_bursts(plan_bursts(update, PLAN_DRIVE_MAJOR));
      wait_closed(update, 2000);
      cycles(2);
      duplicate = new();
      duplicate.owner = null;
      duplicate.stripe = model.drive_queue[0].stripe;
      duplicate.drive = model.drive_queue[0].drive;
      duplicate.row = model.drive_queue[0].row;
      duplicate.nsym = model.drive_queue[0].nsym;
      duplicate.beats = model.drive_queue[0].beats;
      duplicate.last_flags = model.drive_queue[0].last_flags;
      model.drive_queue.insert(1, duplicate);
      update.hold_deltas = 0;
      expect_error(SOURCE_STRAY_DELTA, stripe, error_info);
      clear_error();
      wait_quiet(4000);
      case_end();

      case_begin("errors_stray_delta_unwritten_symbol");
      update = partial_update("stray unwritten", stripe, symbol_mask(3, 0));
      update.hold_deltas = 1;
      push_bursts(plan_bursts(update, PLAN_DRIVE_MAJOR));
      wait_closed(update, 2000);
      cycles(2);
      push_drive(stripe, 1, 3, 0, null);
      model.drive_queue.insert(0, model.drive_queue.pop_back());
      update.hold_deltas = 0;
      expect_error(SOURCE_STRAY_DELTA, stripe, error_info);
      clear_error();
      wait_quiet(4000);
      case_end();

      case_begin("errors_stray_delta_full_update");
      update = full_update("stray full", stripe, 5);
      egress_block = 1;
      push_bursts(plan_bursts(update, PLAN_DRIVE_MAJOR));
      wait_closed(update, 2000);
      cycles(30);
      push_drive(stripe, 0, 0, 0, null);
      expect_error(SOURCE_STRAY_DELTA, stripe, error_info);
      clear_error();
      egress_block = 0;
      wait_quiet(4000);
      case_end();

      case_begin("errors_incomplete_full_stripe");
      stripe = fresh_stripe(10, 8'h3a);
      update = full_update("incomplete", stripe, 5);
      update.expect_error = 1;
      update.forbid_egress = 1;
      bursts = plan_bursts(update, PLAN_WHOLE_DRIVES);
      rest.delete();
      for (int index = 0; index < 4; index++) rest.push_back(bursts[index]);
      rest[3].close = 1;
      push_bursts(rest);
      expect_error(SOURCE_INCOMPLETE, stripe, error_info);
      cycles(40);
      abort_from_log(error_info, 200);
      retire(update);
      retry = full_update("incomplete reissue", stripe, 5);
      copy_data(retry, update);
      push_bursts(plan_bursts(retry, PLAN_DRIVE_MAJOR));
      wait_quiet(4000);
      case_end();

      // dropped bursts: no update opens
      case_begin("errors_format_host_drive");
      stripe = fresh_stripe(11, 8'h3b);
      set_data_drives(3);
      update = partial_update("format drive 3 of 3", stripe, symbol_mask(0, 3));
      retire(update);
      rest.delete();
      rest.push_back(new_host_burst(update, 3, 0, 0));
      push_bursts(rest);
      expect_error(SOURCE_FORMAT, stripe, error_info);
      clear_error();
      wait_idle_status(50);
      set_data_drives(5);
      for (int drive = 5; drive < 8; drive++) begin
        rest.delete();
        rest.push_back(new_host_burst(update, 0, 0, 0));
        rest[0].drive = drive;
        push_bursts(rest);
        expect_error(SOURCE_FORMAT, stripe, error_info);
        clear_error();
        wait_idle_status(50);
      end
      expect_lookup(stripe, 0, "stripe of dropped bursts");
      case_end();

      case_begin("errors_format_rows_past_three");
      update = partial_update("format rows", stripe, symbol_mask(2, 1) | symbol_mask(3, 1));
      retire(update);
      rest.delete();
      rest.push_back(new_host_burst(update, 1, 2, 1));
      rest[0].nsym = 2;
      rest[0].default_last();
      push_bursts(rest);
      expect_error(SOURCE_FORMAT, stripe, error_info);
      clear_error();
      wait_idle_status(50);
      push_drive(stripe, 6, 3, 1, null);
      expect_error(SOURCE_FORMAT, stripe, error_info);
      clear_error();
      wait_idle_status(50);
      case_end();

      case_begin("errors_format_drive_read_drive7");
      push_drive(stripe, 7, 0, 0, null);
      expect_error(SOURCE_FORMAT, stripe, error_info);
      clear_error();
      wait_idle_status(50);
      case_end();

      // a misplaced last only logs; the beat count ends the burst
      case_begin("errors_format_misplaced_last");
      update = full_update("misplaced last", stripe, 5);
      bursts = plan_bursts(update, PLAN_WHOLE_DRIVES);
      bursts[1].last_flags = 16'h0002 | 16'h8000;
      bursts[3].last_flags = 16'h0000;
      read_count(count_before);
      push_bursts(bursts);
      wait_quiet(4000);
      expect_error(SOURCE_FORMAT, stripe, error_info);
      read_count(count_after);
      if (count_after != count_before + 2) fail($sformatf("ERR_COUNT %0d -> %0d for two misplaced last beats", count_before, count_after));
      clear_error();
      case_end();

      // abort before hi_close: the abort waits for the close, the rest is dropped
      case_begin("rev5_1_abort_before_close");
      stripe = fresh_stripe(12, 8'h3c);
      update = partial_update("abort before close", stripe, symbol_mask(0, 0) | symbol_mask(1, 1) | symbol_mask(2, 3));
      update.expect_error = 1;
      update.forbid_egress = 1;
      update.send_deltas = 0;
      bursts = plan_bursts(update, PLAN_SINGLE);
      csr_write(REG_INJECT, 32'h1);
      host_queue.push_back(bursts[0]);
      host_queue.push_back(bursts[1]);
      expect_error(SOURCE_TAG_PARITY, stripe, error_info);
      wait_host_idle(2000);
      csr_write(REG_ABORT, abort_command(error_info));
      cycles(300);
      csr_read(REG_IRQ_STATUS, value);
      if (value[1]) fail("ABORT_DONE set before the update's hi_close beat");
      csr_read(REG_STATUS, value);
      if (value[8:4] == 0) fail("lock entry freed before the update's hi_close beat");
      host_queue.push_back(bursts[2]);
      wait_host_idle(2000);
      abort_wait(200, "abort before close");
      csr_write(REG_IRQ_STATUS, 32'h3);
      retire(update);
      cycles(100);
      wait_idle_status(50);
      retry = partial_update("abort before close reissue", stripe, update.mask);
      copy_data(retry, update);
      push_bursts(plan_bursts(retry, PLAN_DRIVE_MAJOR));
      wait_quiet(4000);
      expect_no_error("abort before close");
      case_end();

      // error while an egress burst of the update is in progress
      case_begin("rev5_2_error_during_egress_burst");
      stripe = fresh_stripe(13, 8'h3d);
      update = full_update("error in egress", stripe, 5);
      taken = egress_beats_taken;
      egress_take_limit = 1;
      push_bursts(plan_bursts(update, PLAN_DRIVE_MAJOR));
      wait_closed(update, 2000);
      while (egress_beats_taken == taken) cycles(1);
      cycles(10);
      find_entry(ENTRY_FLUSH, entry);
      csr_write(REG_INJECT, 32'h2 | (32'(entry) << 4) | (32'd32 << 8));
      expect_error(SOURCE_ENTRY_PARITY, stripe, error_info);
      update.expect_error = 1;
      // the burst on the port and at most one burst already in the egress queue finish
      update.max_rows = 2;
      egress_take_limit = -1;
      cycles(300);
      if (egress_beat != 0) fail("egress burst in progress did not finish its four beats");
      sent = $countones({update.p_sent, update.q_sent});
      if (sent < 1 || sent > 2) fail($sformatf("%0d egress rows of the update, expected the one in progress and at most one queued", sent));
      csr_read(REG_ERR_INFO, error_info);
      if (error_info[15:12] != update.p_sent || error_info[19:16] != update.q_sent)
        fail($sformatf("ERR_INFO rows sent P %b Q %b, egress carried P %b Q %b", error_info[15:12], error_info[19:16],
                       update.p_sent, update.q_sent));
      abort_from_log(error_info, 200);
      retire(update);
      retry = full_update("error in egress reissue", stripe, 5);
      copy_data(retry, update);
      push_bursts(plan_bursts(retry, PLAN_ROW_MAJOR));
      wait_quiet(4000);
      expect_no_error("error in egress");
      case_end();

      // deltas only after hi_close
      case_begin("dr2_legal_delta_order");
      stripe = 32'h0000_0009;
      for (int order = 0; order < 3; order++) begin
        update = partial_update($sformatf("dr2 legal order %0d", order), stripe, symbol_mask(0, 0) | symbol_mask(3, 3));
        update.delta_order = order;
        push_bursts(plan_bursts(update, PLAN_SINGLE));
        wait_quiet(4000);
      end
      check_consistent(stripe, 5, "dr2");
      expect_no_error("dr2 legal order");
      case_end();

      case_begin("dr2_early_delta_flagged");
      update = partial_update("dr2 early delta", stripe, symbol_mask(0, 0) | symbol_mask(3, 3));
      bursts = plan_bursts(update, PLAN_SINGLE);
      host_queue.push_back(bursts[0]);
      wait_host_idle(2000);
      push_drive(stripe, 3, 3, 0, null);
      expect_error(SOURCE_STRAY_DELTA, stripe, error_info);
      clear_error();
      host_queue.push_back(bursts[1]);
      wait_quiet(4000);
      check_consistent(stripe, 5, "dr2 early");
      case_end();

      case_begin("dr2_early_delta_of_waiting_update");
      first = partial_update("dr2 U1 (d0,r0)", stripe, symbol_mask(0, 0));
      second = partial_update("dr2 U2 (d1,r0)", stripe, symbol_mask(0, 1));
      first.hold_deltas = 1;
      push_bursts(plan_bursts(first, PLAN_SINGLE));
      push_bursts(plan_bursts(second, PLAN_SINGLE));
      wait_closed(first, 2000);
      cycles(50);
      push_drive(stripe, 1, 0, 0, null);
      expect_error(SOURCE_STRAY_DELTA, stripe, error_info);
      clear_error();
      if (second.closed) fail("U2 closed while U1 waits for deltas");
      first.hold_deltas = 0;
      wait_quiet(6000);
      check_consistent(stripe, 5, "dr2 waiting");
      case_end();

      // the failed update's own entry gets a parity flip, so it takes no later burst and no delta: the closing burst
      // waits on the closed holder, then opens a new entry and fails there with SLOT_MISMATCH, since the tag word
      // names the flipped entry; the new entry holds row 1, so the deltas of row 0 match no entry and are only counted
      case_begin("model_error_join_deltas_dropped");
      model_join_updates("", 10, 8'h3a, first, second);
      stripe = second.stripe;
      rest.delete();
      rest.push_back(new_host_burst(second, 0, 0, 0));
      host_queue.push_back(rest[0]);
      wait_host_idle(2000);
      cycles(20);
      find_entry(ENTRY_OPEN, entry);
      read_count(count_before);
      csr_write(REG_INJECT, 32'h2 | (32'(entry) << 4) | (32'd32 << 8));
      expect_error(SOURCE_ENTRY_PARITY, stripe, error_info);
      if (!error_info[6] || error_info[3:0] != entry) fail($sformatf("ERR_INFO 0x%08x does not name entry %0d", error_info, entry));
      model_join_close(first, second);
      other_error_entry(entry, second_entry, "closing burst of the failed update");
      read_count(count_after);
      if (count_after != count_before + 2)
        fail($sformatf("ERR_COUNT %0d -> %0d for the parity flip and the closing burst, expected ENTRY_PARITY and SLOT_MISMATCH",
                       count_before, count_after));
      model_join_deltas(stripe);
      read_count(count_after);
      if (count_after != count_before + 5)
        fail($sformatf("ERR_COUNT %0d -> %0d: expected ENTRY_PARITY, SLOT_MISMATCH and three STRAY_DELTA for old data, old P and old Q of row 0",
                       count_before, count_after));
      csr_read(REG_ERR_INFO, value);
      if (value != error_info) fail($sformatf("ERR_INFO 0x%08x after the failed update's deltas, expected the flip's record 0x%08x", value, error_info));
      abort_and_clear(error_info, "abort of the flipped entry from the log");
      expect_reported(second_entry, stripe, "closing burst of the failed update", error_info);
      if (error_info[11:8] != SOURCE_SLOT_MISMATCH)
        fail($sformatf("ERR_INFO 0x%08x gives source %0d for entry %0d, expected %0d", error_info, error_info[11:8], second_entry,
                       SOURCE_SLOT_MISMATCH));
      abort_and_clear(error_info, "abort of the closing burst's entry from the log");
      cycles(20);
      expect_no_error("model error join, after both aborts");
      expect_all_free("model error join, after both aborts");
      retire(second);
      model_join_reissue(second, "", count_before + 5);
      case_end();

      // protocol model counterexample: a burst of an update in ERROR waits on overlap like any join
      // and joins its footprint, so the deltas of its symbol and rows are dropped, not taken by a
      // closed update and not stray. OVERWRITE leaves the entry's own fields intact
      case_begin("model_error_join_deltas_dropped_overwrite");
      model_join_updates(", overwrite", 21, 8'h3e, first, second);
      stripe = second.stripe;
      rest.delete();
      rest.push_back(new_host_burst(second, 0, 0, 0));
      rest.push_back(new_host_burst(second, 0, 0, 0));
      read_count(count_before);
      push_bursts(rest);
      expect_error(SOURCE_OVERWRITE, stripe, error_info);
      wait_host_idle(2000);
      entry = error_info[3:0];
      if (!error_info[6]) fail($sformatf("ERR_INFO 0x%08x gives no entry for the OVERWRITE", error_info));
      model_join_close(first, second);
      // the closing burst joined the failed entry: no other entry is in use
      entry_states(states);
      foreach (states[index])
        if (index != entry && states[index] != ENTRY_FREE)
          fail($sformatf("entry %0d in state %0d after the failed update's closing burst, expected only entry %0d in use", index,
                         states[index], entry));
      expect_entry_state(entry, ENTRY_ERROR, "failed update after its closing burst");
      model_join_deltas(stripe);
      read_count(count_after);
      if (count_after != count_before + 1)
        fail($sformatf("ERR_COUNT %0d -> %0d: deltas of the failed update reached other entries or none", count_before, count_after));
      csr_read(REG_ERR_INFO, value);
      if (value != error_info) fail($sformatf("ERR_INFO 0x%08x after the failed update's deltas, expected the OVERWRITE record 0x%08x", value, error_info));
      abort_from_log(error_info, 200);
      retire(second);
      expect_all_free("model error join with OVERWRITE, after the abort");
      model_join_reissue(second, " with OVERWRITE", count_before + 1);
      case_end();

      // an error in each lock entry in turn, the entries before it held by unclosed updates
      case_begin("errors_log_fields_every_entry");
      fillers.delete();
      filler_rests.delete();
      for (int round = 0; round < 8; round++) begin
        stripe = fresh_stripe(14, 8'h50 + round);
        // the second burst writes the symbol again and closes
        update = partial_update($sformatf("entry round %0d overwrite", round), stripe, symbol_mask(0, 0));
        update.expect_error = 1;
        update.forbid_egress = 1;
        rest.delete();
        rest.push_back(new_host_burst(update, 0, 0, 0));
        rest.push_back(new_host_burst(update, 0, 0, 0));
        rest[1].close = 1;
        host_queue.push_back(rest[0]);
        wait_host_idle(2000);
        cycles(20);
        open_entry_of(stripe, entry, way, $sformatf("round %0d unclosed update", round));
        info($sformatf("round %0d: unclosed update in entry %0d, way %0d", round, entry, way));
        read_count(count_before);
        push_drive(stripe, 0, 0, 0, null);
        expect_error(SOURCE_STRAY_DELTA, stripe, error_info);
        if (error_info[6] && error_info[3:0] != entry)
          fail($sformatf("round %0d: stray delta of the update in entry %0d logs ENTRY %0d", round, entry, error_info[3:0]));
        clear_error();
        host_queue.push_back(rest[1]);
        expect_error(SOURCE_OVERWRITE, stripe, error_info);
        expect_log_entry(error_info, entry, way, $sformatf("round %0d overwrite", round));
        wait_inputs(update, 4000);
        cycles(40);
        expect_entry_state(entry, ENTRY_ERROR, $sformatf("round %0d overwrite after hi_close", round));
        read_count(count_after);
        if (count_after != count_before + 2)
          fail($sformatf("round %0d: ERR_COUNT %0d -> %0d for a stray delta and an overwrite", round, count_before, count_after));
        abort_from_log(error_info, 200);
        retire(update);
        expect_entry_state(entry, ENTRY_FREE, $sformatf("round %0d overwrite after abort", round));
        expect_lookup(stripe, 0, $sformatf("round %0d overwrite after abort with INVALIDATE", round));

        stripe = fresh_stripe(15, 8'h58 + round);
        update = full_update($sformatf("entry round %0d incomplete", round), stripe, 5);
        update.expect_error = 1;
        update.forbid_egress = 1;
        bursts = plan_bursts(update, PLAN_WHOLE_DRIVES);
        rest.delete();
        for (int index = 0; index < 3; index++) rest.push_back(bursts[index]);
        push_bursts(rest);
        wait_host_idle(2000);
        cycles(20);
        open_entry_of(stripe, entry, way, $sformatf("round %0d full update", round));
        bursts[3].close = 1;
        host_queue.push_back(bursts[3]);
        expect_error(SOURCE_INCOMPLETE, stripe, error_info);
        expect_log_entry(error_info, entry, way, $sformatf("round %0d incomplete", round));
        if (error_info[27:20] != stripe[7:0]) fail($sformatf("round %0d incomplete: ERR_INFO.SET 0x%02x", round, error_info[27:20]));
        cycles(40);
        expect_entry_state(entry, ENTRY_ERROR, $sformatf("round %0d incomplete", round));
        abort_from_log(error_info, 200);
        retire(update);
        expect_entry_state(entry, ENTRY_FREE, $sformatf("round %0d incomplete after abort", round));
        expect_lookup(stripe, 0, $sformatf("round %0d incomplete after abort with INVALIDATE", round));

        // an abort written before hi_close waits for the close, twice with different waits
        for (int pass = 0; pass < 2; pass++) begin
          stripe = fresh_stripe(17 + pass, 8'h68 + round);
          update = partial_update($sformatf("entry round %0d abort before close %0d", round, pass), stripe, symbol_mask(2, 0));
          update.expect_error = 1;
          update.forbid_egress = 1;
          update.send_deltas = 0;
          rest.delete();
          for (int index = 0; index < 3; index++) rest.push_back(new_host_burst(update, 0, 2, 0));
          rest[2].close = 1;
          host_queue.push_back(rest[0]);
          wait_host_idle(2000);
          cycles(20);
          open_entry_of(stripe, entry, way, $sformatf("round %0d abort before close", round));
          host_queue.push_back(rest[1]);
          expect_error(SOURCE_OVERWRITE, stripe, error_info);
          expect_log_entry(error_info, entry, way, $sformatf("round %0d abort before close", round));
          csr_write(REG_ABORT, abort_command(error_info));
          cycles(100);
          csr_read(REG_IRQ_STATUS, value);
          if (value[1]) fail($sformatf("round %0d: ABORT_DONE set before the update's hi_close beat", round));
          expect_entry_state(entry, ENTRY_ERROR, $sformatf("round %0d abort before close", round));
          // control port steps are two core cycles, so the second pass moves the close by one core cycle
          cycles(pass);
          host_queue.push_back(rest[2]);
          wait_host_idle(2000);
          abort_wait(200, $sformatf("round %0d abort before close", round));
          csr_write(REG_IRQ_STATUS, 32'h3);
          retire(update);
          expect_entry_state(entry, ENTRY_FREE, $sformatf("round %0d abort before close, after the close", round));
          expect_lookup(stripe, 0, $sformatf("round %0d abort before close with INVALIDATE", round));
        end

        // tag parity, ABORT written before hi_close and then a second ABORT write (to an entry not in ERROR, so
        // ignored) with another SET; the first abort invalidates the word of its own SET when it takes effect
        stripe = fresh_stripe(19, 8'h70 + round);
        update = partial_update($sformatf("entry round %0d tag parity, second ABORT write", round), stripe,
                                symbol_mask(0, 0) | symbol_mask(1, 1) | symbol_mask(2, 2));
        update.expect_error = 1;
        update.forbid_egress = 1;
        update.send_deltas = 0;
        rest.delete();
        rest.push_back(new_host_burst(update, 0, 0, 0));
        rest.push_back(new_host_burst(update, 1, 1, 0));
        rest.push_back(new_host_burst(update, 2, 2, 0));
        rest[2].close = 1;
        csr_write(REG_INJECT, 32'h1);
        host_queue.push_back(rest[0]);
        host_queue.push_back(rest[1]);
        expect_error(SOURCE_TAG_PARITY, stripe, error_info);
        wait_host_idle(2000);
        csr_write(REG_ABORT, abort_command(error_info));
        csr_write(REG_ABORT, (abort_command(error_info) & ~32'hff0f) | 32'((error_info[3:0] + 4'd1) % 8) | (32'(stripe[7:0] ^ 8'h80) << 8));
        cycles(20);
        expect_entry_state(error_info[3:0], ENTRY_ERROR, $sformatf("round %0d tag parity, before hi_close", round));
        host_queue.push_back(rest[2]);
        wait_host_idle(2000);
        abort_wait(200, $sformatf("round %0d tag parity, second ABORT write", round));
        csr_write(REG_IRQ_STATUS, 32'h3);
        retire(update);
        expect_entry_state(error_info[3:0], ENTRY_FREE, $sformatf("round %0d tag parity, after the close", round));
        expect_lookup(stripe, 0, $sformatf("round %0d tag parity, after the abort with a second ABORT write", round));
        retry = partial_update($sformatf("entry round %0d tag parity reissue", round), stripe, update.mask);
        copy_data(retry, update);
        push_bursts(plan_bursts(retry, PLAN_SINGLE));
        wait_finished(retry, 4000);
        expect_no_error($sformatf("round %0d tag parity reissue", round));

        // hold one more entry for the next round
        first = full_update($sformatf("entry round %0d holder", round), fresh_stripe(16, 8'h60 + round), 5);
        open_first_burst(first, rest);
        wait_host_idle(2000);
        fillers.push_back(first);
        filler_rests.push_back(rest);
      end

      // with every entry held, a parity flip in one entry puts only that update in ERROR. The flipped entry takes no
      // later burst, so holder 3 sends the rest of its update after the other seven have finished: its next burst
      // opens a free entry and fails there with SLOT_MISMATCH, and its later bursts join that entry and are dropped
      open_entry_of(fillers[3].stripe, entry, way, "holder 3");
      fillers[3].expect_error = 1;
      fillers[3].forbid_egress = 1;
      read_count(count_before);
      csr_write(REG_INJECT, 32'h2 | (32'(entry) << 4) | (32'd32 << 8));
      expect_error(SOURCE_ENTRY_PARITY, fillers[3].stripe, error_info);
      expect_log_entry(error_info, entry, way, "parity flip with every entry held");
      cycles(40);
      read_count(count_after);
      if (count_after != count_before + 1) fail($sformatf("ERR_COUNT %0d -> %0d for one parity flip", count_before, count_after));
      expect_entry_state(entry, ENTRY_ERROR, "entry with the parity flip");
      foreach (fillers[index])
        if (index != 3)
          open_entry_of(fillers[index].stripe, holder_entry, holder_way, $sformatf("holder %0d after the parity flip", index));
      rests_of_others.delete();
      foreach (filler_rests[index])
        if (index != 3) rests_of_others.push_back(filler_rests[index]);
      push_bursts(interleave(rests_of_others));
      foreach (fillers[index])
        if (index != 3) wait_finished(fillers[index], 20000);
      read_count(count_after);
      if (count_after != count_before + 1)
        fail($sformatf("ERR_COUNT %0d -> %0d after the other seven holders finished, expected the flip only", count_before, count_after));
      push_bursts(filler_rests[3]);
      wait_closed(fillers[3], 4000);
      cycles(40);
      other_error_entry(entry, second_entry, "rest of holder 3");
      read_count(count_after);
      if (count_after != count_before + 2)
        fail($sformatf("ERR_COUNT %0d -> %0d after the rest of holder 3, expected the flip and SLOT_MISMATCH", count_before, count_after));
      abort_and_clear(error_info, "entry with the parity flip");
      expect_entry_state(entry, ENTRY_FREE, "entry with the parity flip after abort");
      expect_reported(second_entry, fillers[3].stripe, "rest of holder 3", error_info);
      if (error_info[11:8] != SOURCE_SLOT_MISMATCH)
        fail($sformatf("ERR_INFO 0x%08x gives source %0d for the rest of holder 3, expected %0d", error_info, error_info[11:8],
                       SOURCE_SLOT_MISMATCH));
      abort_and_clear(error_info, "rest of holder 3");
      retire(fillers[3]);
      expect_entry_state(second_entry, ENTRY_FREE, "entry of the rest of holder 3 after abort");
      wait_quiet(20000);
      expect_lookup(fillers[3].stripe, 0, "holder with the parity flip after abort with INVALIDATE");
      expect_no_error("errors in every entry");
      case_end();
      drive_shuffle = 1;
      errors_two_flips_reported();
      errors_split_update_reported();
      errors_aborted_end_burst_next_update();
      errors_abort_done_adjacent_frees();
      errors_abort_done_consecutive_frees();
      errors_clear_without_abort_reported();
      errors_every_entry_reported_once();
      final_checks(1);
    endtask

    // recovery: errors and aborts that meet another update of the stripe
    // A (d0,r0) with its deltas waits on egress; B (d1,r1) (d1,r2) is offered offset cycles after eg_ready rises
    // distance: cycle of B's first beat minus cycle of A's last egress beat
    task recovery_last_egress_round(int offset, bit [31:0] stripe, output longint distance);
      update_state first;
      update_state second;
      host_list bursts;
      first = partial_update($sformatf("A (d0,r0), offset %0d", offset), stripe, symbol_mask(0, 0));
      egress_block = 1;
      push_bursts(plan_bursts(first, PLAN_SINGLE));
      wait_inputs(first, 2000);
      // A's two rows wait in the egress queue
      cycles(60);
      second = partial_update($sformatf("B (d1,r1) (d1,r2), offset %0d", offset), stripe, symbol_mask(1, 1) | symbol_mask(2, 1));
      bursts = plan_bursts(second, PLAN_SINGLE);
      bursts[0].gap_before = offset;
      push_bursts(bursts);
      egress_block = 0;
      wait_finished(first, 2000);
      wait_inputs(second, 2000);
      // the monitor sees an egress beat one cycle before the edge that takes it
      distance = second.first_accept_cycle - (first.finish_cycle + 1);
      cycles(40);
      expect_no_error($sformatf("B of stripe 0x%08x, first beat %0d cycles from A's last egress beat", stripe, distance));
      wait_finished(second, 2000);
      check_consistent(stripe, 5, $sformatf("A and B, offset %0d", offset));
    endtask

    // A fails on its second burst; B overlaps A's row 0 and waits until the abort frees A's entry
    task recovery_waiting_burst_round(bit overwrite, bit [31:0] stripe);
      update_state first;
      update_state second;
      update_state retry;
      host_list rest;
      logic [31:0] error_info;
      logic [31:0] count_before;
      logic [31:0] count_after;
      string what;
      what = overwrite ? "overwrite" : "tag parity";
      first = partial_update($sformatf("A %s", what), stripe, overwrite ? symbol_mask(0, 0) : symbol_mask(0, 0) | symbol_mask(1, 0));
      first.expect_error = 1;
      first.forbid_egress = 1;
      first.send_deltas = 0;
      rest.delete();
      rest.push_back(new_host_burst(first, 0, 0, 0));
      rest.push_back(new_host_burst(first, 0, overwrite ? 0 : 1, 0));
      rest[1].close = 1;
      read_count(count_before);
      if (!overwrite) csr_write(REG_INJECT, 32'h1);
      push_bursts(rest);
      expect_error(overwrite ? SOURCE_OVERWRITE : SOURCE_TAG_PARITY, stripe, error_info);
      wait_closed(first, 2000);
      info($sformatf("%s: ERR_INFO 0x%08x", what, error_info));
      second = partial_update($sformatf("B (d1,r0) (d1,r2) after %s", what), stripe, symbol_mask(0, 1) | symbol_mask(2, 1));
      push_bursts(plan_bursts(second, PLAN_SINGLE));
      cycles(200);
      // the ingress buffer may take the first two beats of the waiting burst
      if (second.beats_accepted > 2)
        fail($sformatf("%s: %0d beats of B accepted while A in ERROR overlaps it", what, second.beats_accepted));
      csr_write(REG_IRQ_STATUS, 32'h1);
      csr_write(REG_ABORT, abort_command(error_info));
      abort_wait(200, $sformatf("%s: abort of A", what));
      retire(first);
      wait_inputs(second, 2000);
      cycles(40);
      expect_no_error($sformatf("%s: B after the abort freed A", what));
      read_count(count_after);
      if (count_after != count_before + 1)
        fail($sformatf("%s: ERR_COUNT %0d -> %0d, expected one error", what, count_before, count_after));
      csr_write(REG_IRQ_STATUS, 32'h2);
      wait_finished(second, 2000);
      retry = partial_update($sformatf("A %s reissue", what), stripe, first.mask);
      copy_data(retry, first);
      push_bursts(plan_bursts(retry, PLAN_SINGLE));
      wait_quiet(4000);
      check_consistent(stripe, 5, what);
      expect_no_error($sformatf("%s: reissue of A", what));
    endtask

    // the open update keeps its entry after the abort and finishes; the aborted update is sent again
    task finish_after_abort(update_state aborted, string aborted_name, update_state open, string open_name, int open_entry,
                            host_burst rest, logic [31:0] count_before);
      update_state retry;
      logic [31:0] result;
      logic [31:0] count_after;
      lookup(open.stripe, result);
      if (!result[30] || result[27:25] != TAG_OPEN || result[24:21] != open_entry)
        fail($sformatf("LOOKUP of 0x%08x gives 0x%08x after the abort of %s, expected HIT, OPEN and SLOT %0d of %s", open.stripe,
                       result, aborted_name, open_entry, open_name));
      host_queue.push_back(rest);
      wait_inputs(open, 2000);
      cycles(40);
      expect_no_error($sformatf("%s after the abort of %s", open_name, aborted_name));
      read_count(count_after);
      if (count_after != count_before + 1) fail($sformatf("ERR_COUNT %0d -> %0d for one parity flip", count_before, count_after));
      wait_finished(open, 2000);
      retry = partial_update($sformatf("%s reissue", aborted_name), aborted.stripe, aborted.mask);
      copy_data(retry, aborted);
      push_bursts(plan_bursts(retry, PLAN_SINGLE));
      wait_quiet(4000);
    endtask

    // after the aborts no word of the update is left in OPEN or FLUSH
    task expect_no_word_left(logic [31:0] stripe, string what);
      logic [31:0] result;
      lookup(stripe, result);
      if (result[30] && (result[27:25] == TAG_OPEN || result[27:25] == TAG_FLUSH))
        fail($sformatf("%s: LOOKUP of 0x%08x gives 0x%08x (HIT, WAY %0d, STATE %03b, SLOT %0d), expected a miss or a state other than OPEN and FLUSH",
                       what, stripe, result, result[29:28], result[27:25], result[24:21]));
    endtask

    // the first bursts of U (d1,r1) then (d0,r0) with hi_close, as the reissue of an aborted update
    function host_list reissue_bursts(update_state retry);
      host_list bursts;
      bursts.push_back(new_host_burst(retry, 1, 1, 0));
      bursts.push_back(new_host_burst(retry, 0, 0, 0));
      bursts[1].close = 1;
      return bursts;
    endfunction

    // U (d0,r0) of X opens in entry 0, way 0; stripe bit 3 of entry 0 flipped, so the log gives set X[7:0] XOR 8.
    // U's closing burst (d1,r1) opens entry 1 and fails there. After both aborts Z of another set opens in entry 0
    // and stays open while U is reissued
    task recovery_set_flip_open_update();
      update_state update;
      update_state other;
      update_state retry;
      host_burst closing;
      host_list bursts;
      host_list other_bursts;
      logic [3:0] states [16];
      logic [31:0] error_info;
      logic [31:0] count_before;
      logic [31:0] count_after;
      bit [31:0] stripe;
      int entry;
      int way;
      case_begin("recovery_set_flip_open_update_reissued");
      wait_idle_status(100);
      stripe = fresh_stripe(50, 8'hc1);
      update = partial_update("U (d0,r0) (d1,r1) of X", stripe, symbol_mask(0, 0) | symbol_mask(1, 1));
      update.expect_error = 1;
      update.forbid_egress = 1;
      update.send_deltas = 0;
      host_queue.push_back(new_host_burst(update, 0, 0, 0));
      closing = new_host_burst(update, 1, 1, 0);
      closing.close = 1;
      wait_host_idle(2000);
      cycles(20);
      open_entry_of(stripe, entry, way, "U before the flip");
      if (entry != 0 || way != 0) fail($sformatf("U opened in entry %0d, way %0d, expected entry 0, way 0", entry, way));
      read_count(count_before);
      csr_write(REG_INJECT, 32'h2 | (32'(entry) << 4) | (32'd3 << 8));
      expect_error(SOURCE_ENTRY_PARITY, stripe ^ 32'h8, error_info);
      expect_log_entry(error_info, 0, 0, "stripe bit 3 of entry 0");
      if (error_info[27:20] != (stripe[7:0] ^ 8'h08))
        fail($sformatf("ERR_INFO 0x%08x gives SET 0x%02x, expected 0x%02x", error_info, error_info[27:20], stripe[7:0] ^ 8'h08));
      // the closing burst no longer matches entry 0
      host_queue.push_back(closing);
      wait_host_idle(2000);
      cycles(40);
      expect_entry_state(1, ENTRY_ERROR, "U's closing burst in entry 1");
      read_count(count_after);
      if (count_after != count_before + 2) fail($sformatf("ERR_COUNT %0d -> %0d for the flip and the closing burst", count_before, count_after));
      abort_and_clear(error_info, "abort of entry 0 from the log");
      expect_reported(1, stripe, "U's closing burst in entry 1", error_info);
      if (error_info[11:8] != SOURCE_SLOT_MISMATCH)
        fail($sformatf("ERR_INFO 0x%08x gives source %0d for entry 1, expected %0d", error_info, error_info[11:8], SOURCE_SLOT_MISMATCH));
      expect_log_entry(error_info, 1, 0, "U's closing burst in entry 1");
      abort_and_clear(error_info, "abort of entry 1 from the log");
      cycles(20);
      expect_no_error("after the aborts of entries 0 and 1");
      entry_states(states);
      foreach (states[index])
        if (states[index] != ENTRY_FREE) fail($sformatf("entry %0d in state %0d after the two aborts, expected FREE", index, states[index]));
      expect_no_word_left(stripe, "U after the aborts of entries 0 and 1");
      retire(update);
      // Z of W opens in entry 0
      other = partial_update("Z (d0,r1) (d2,r2) of W", fresh_stripe(51, 8'hd1), symbol_mask(1, 0) | symbol_mask(2, 2));
      other_bursts.push_back(new_host_burst(other, 0, 1, 0));
      other_bursts.push_back(new_host_burst(other, 2, 2, 0));
      other_bursts[1].close = 1;
      host_queue.push_back(other_bursts[0]);
      wait_host_idle(2000);
      cycles(20);
      open_entry_of(other.stripe, entry, way, "Z");
      if (entry != 0) fail($sformatf("Z opened in entry %0d, expected entry 0", entry));
      // the reissue of U, its first burst while Z is open
      read_count(count_before);
      retry = partial_update("U reissue", stripe, update.mask);
      copy_data(retry, update);
      bursts = reissue_bursts(retry);
      host_queue.push_back(bursts[0]);
      wait_host_idle(2000);
      cycles(40);
      expect_no_error("first burst of U's reissue with Z open in entry 0");
      open_entry_of(stripe, entry, way, "U's reissue with Z open");
      if (entry != 1) fail($sformatf("U's reissue opened in entry %0d, expected entry 1", entry));
      host_queue.push_back(bursts[1]);
      wait_finished(retry, 4000);
      host_queue.push_back(other_bursts[1]);
      wait_finished(other, 4000);
      wait_quiet(4000);
      read_count(count_after);
      if (count_after != count_before) fail($sformatf("ERR_COUNT %0d -> %0d over U's reissue and Z", count_before, count_after));
      check_consistent(stripe, 5, "U's reissue");
      check_consistent(other.stripe, 5, "Z");
      expect_no_error("U's reissue and Z");
      case_end();
    endtask

    // U (d0,r0) (d1,r1) of X closed, no deltas read, its word in FLUSH; stripe bit 3 of its entry flipped. The next
    // update in entry 0, Z of another set, goes to ERROR (parity bit) before U is reissued; Z's closing burst then
    // opens another entry and fails there, and both of Z's records are aborted before Z is reissued
    task recovery_set_flip_closed_update();
      update_state update;
      update_state other;
      update_state retry;
      host_list bursts;
      host_list other_bursts;
      logic [31:0] error_info;
      logic [31:0] other_info;
      logic [31:0] result;
      logic [31:0] count_before;
      logic [31:0] count_after;
      bit [31:0] stripe;
      int entry;
      int way;
      int other_way;
      case_begin("recovery_set_flip_closed_update_reissued");
      wait_idle_status(100);
      stripe = fresh_stripe(52, 8'hc4);
      update = partial_update("U (d0,r0) (d1,r1) of X", stripe, symbol_mask(0, 0) | symbol_mask(1, 1));
      update.expect_error = 1;
      update.forbid_egress = 1;
      update.send_deltas = 0;
      bursts.push_back(new_host_burst(update, 0, 0, 0));
      bursts.push_back(new_host_burst(update, 1, 1, 0));
      bursts[1].close = 1;
      push_bursts(bursts);
      wait_closed(update, 2000);
      cycles(20);
      lookup(stripe, result);
      if (!result[30] || result[29:28] != 0 || result[27:25] != TAG_FLUSH || result[24:21] != 0)
        fail($sformatf("LOOKUP of 0x%08x gives 0x%08x after U's hi_close, expected HIT, WAY 0, FLUSH, SLOT 0", stripe, result));
      expect_entry_state(0, ENTRY_CLOSED, "U after hi_close");
      read_count(count_before);
      csr_write(REG_INJECT, 32'h2 | (32'd3 << 8));
      expect_error(SOURCE_ENTRY_PARITY, stripe ^ 32'h8, error_info);
      expect_log_entry(error_info, 0, 0, "stripe bit 3 of entry 0");
      abort_and_clear(error_info, "abort of entry 0 from the log");
      cycles(20);
      expect_no_error("after the abort of entry 0");
      expect_entry_state(0, ENTRY_FREE, "U after its abort");
      expect_no_word_left(stripe, "U after the abort of entry 0");
      retire(update);
      // Z of W opens in entry 0 and goes to ERROR
      other = partial_update("Z (d0,r1) (d2,r2) of W", fresh_stripe(53, 8'hd4), symbol_mask(1, 0) | symbol_mask(2, 2));
      other.expect_error = 1;
      other.forbid_egress = 1;
      other.send_deltas = 0;
      other_bursts.push_back(new_host_burst(other, 0, 1, 0));
      other_bursts.push_back(new_host_burst(other, 2, 2, 0));
      other_bursts[1].close = 1;
      host_queue.push_back(other_bursts[0]);
      wait_host_idle(2000);
      cycles(20);
      open_entry_of(other.stripe, entry, other_way, "Z");
      if (entry != 0) fail($sformatf("Z opened in entry %0d, expected entry 0", entry));
      csr_write(REG_INJECT, 32'h2 | (32'd32 << 8));
      expect_error(SOURCE_ENTRY_PARITY, other.stripe, other_info);
      // the reissue of U while entry 0 is in ERROR
      retry = partial_update("U reissue", stripe, update.mask);
      copy_data(retry, update);
      push_bursts(reissue_bursts(retry));
      wait_host_idle(2000);
      cycles(40);
      read_count(count_after);
      if (count_after != count_before + 2)
        fail($sformatf("ERR_COUNT %0d -> %0d for the two flips and U's reissue, expected the two flips only", count_before, count_after));
      wait_finished(retry, 4000);
      // Z's closing burst: entry 0 failed its parity and takes no burst, so the burst opens another entry and fails
      // there with SLOT_MISMATCH, since the tag word of W names entry 0. Both records are aborted from the log
      host_queue.push_back(other_bursts[1]);
      wait_closed(other, 2000);
      cycles(40);
      other_error_entry(0, entry, "Z's closing burst");
      read_count(count_after);
      if (count_after != count_before + 3)
        fail($sformatf("ERR_COUNT %0d -> %0d after Z's closing burst, expected the two flips and SLOT_MISMATCH", count_before, count_after));
      abort_and_clear(other_info, "abort of Z's entry 0 from the log");
      expect_reported(entry, other.stripe, "Z's closing burst", other_info);
      if (other_info[11:8] != SOURCE_SLOT_MISMATCH)
        fail($sformatf("ERR_INFO 0x%08x gives source %0d for Z's closing burst, expected %0d", other_info, other_info[11:8],
                       SOURCE_SLOT_MISMATCH));
      expect_log_entry(other_info, entry, other_way, "Z's closing burst, tag check named Z's way");
      abort_and_clear(other_info, "abort of Z's second entry from the log");
      cycles(20);
      expect_no_error("after the aborts of Z's two entries");
      expect_all_free("after the aborts of Z's two entries");
      retire(other);
      retry = partial_update("Z reissue", other.stripe, other.mask);
      copy_data(retry, other);
      push_bursts(plan_bursts(retry, PLAN_SINGLE));
      wait_quiet(4000);
      read_count(count_after);
      if (count_after != count_before + 3)
        fail($sformatf("ERR_COUNT %0d -> %0d for two flips and Z's SLOT_MISMATCH", count_before, count_after));
      check_consistent(stripe, 5, "U's reissue");
      check_consistent(other.stripe, 5, "Z's reissue");
      expect_no_error("U's and Z's reissues");
      case_end();
    endtask

    // ABORT with INVALIDATE of a closed update after a parity flip, with ABORT_DONE enabled in IRQ_ENABLE; lookups LOOKUP
    // reads while the tag sweep runs. taken: core cycles from the ABORT write's address handshake to irq
    task sweep_time_round(input int lookups, input int set, output longint taken);
      update_state update;
      logic [31:0] error_info;
      longint written;
      int status;
      int count;
      update = partial_update($sformatf("T (d0,r0), %0d lookups", lookups), fresh_stripe(54, set), symbol_mask(0, 0));
      update.expect_error = 1;
      update.forbid_egress = 1;
      update.send_deltas = 0;
      push_bursts(plan_bursts(update, PLAN_SINGLE));
      wait_closed(update, 2000);
      cycles(20);
      csr_write(REG_INJECT, 32'h2 | (32'd32 << 8));
      expect_error(SOURCE_ENTRY_PARITY, update.stripe, error_info);
      csr_write(REG_IRQ_STATUS, 32'h1);
      csr_write(REG_IRQ_ENABLE, 32'h2);
      fork
        begin
          axi_write(REG_ABORT, abort_command(error_info), 4'hf, 0, 0, 0, status);
          if (status != 0) fail(axi_error_text);
        end
        watch_address_handshake(0, written);
      join
      // the checked invalidation has ended; the lookups fall in the sweep
      cycles(40);
      for (int index = 0; index < lookups; index++) lookup_in_time(update.stripe, 0, $sformatf("LOOKUP %0d during the sweep", index));
      @(negedge vif.core_clk);
      #0.02;
      if (vif.irq)
        fail($sformatf("irq high %0d core cycles after the ABORT write's address handshake, after %0d lookups; expected the sweep still running",
                       cycle - written, lookups));
      count = 0;
      while (!vif.irq && count < 2000) begin
        @(negedge vif.core_clk);
        #0.02;
        count++;
      end
      taken = cycle - written;
      info($sformatf("ABORT with INVALIDATE and %0d LOOKUP reads during the sweep: irq %0d core cycles after the ABORT write's address handshake",
                     lookups, taken));
      if (!vif.irq) fail("irq not high 2000 core cycles after the ABORT write");
      else if (taken < SWEEP_MIN_CYCLES || taken > SWEEP_MAX_CYCLES)
        fail($sformatf("irq %0d core cycles after the ABORT write's address handshake, expected %0d to %0d", taken, SWEEP_MIN_CYCLES,
                       SWEEP_MAX_CYCLES));
      retire(update);
      csr_write(REG_IRQ_STATUS, 32'h2);
      csr_write(REG_IRQ_ENABLE, 32'h0);
      csr_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after the abort");
      expect_entry_state(0, ENTRY_FREE, "T after its abort");
      expect_lookup(update.stripe, 0, "T after its abort");
    endtask

    // the same abort with 0, 1 and 2 LOOKUP reads during the sweep. Each read adds one core cycle to the sweep; irq
    // follows ABORT_DONE, which ctl_clk samples every second core cycle, so one read moves irq by 0 or 2 core cycles
    // and two reads by exactly 2
    task recovery_abort_sweep_time();
      longint taken [3];
      case_begin("recovery_abort_sweep_time");
      wait_idle_status(100);
      for (int lookups = 0; lookups < 3; lookups++) sweep_time_round(lookups, 8'hc7 + lookups, taken[lookups]);
      if (taken[2] - taken[0] != 2)
        fail($sformatf("irq %0d core cycles after the ABORT write with two LOOKUP reads during the sweep and %0d with none, expected 2 apart",
                       taken[2], taken[0]));
      if (taken[1] - taken[0] != 0 && taken[1] - taken[0] != 2)
        fail($sformatf("irq %0d core cycles after the ABORT write with one LOOKUP read during the sweep and %0d with none, expected 0 or 2 apart",
                       taken[1], taken[0]));
      case_end();
    endtask

    // the one entry in ERROR other than known; fails unless exactly one
    task other_error_entry(int known, output int entry, input string what);
      logic [3:0] states [16];
      int found;
      entry_states(states);
      entry = -1;
      found = 0;
      foreach (states[index])
        if (index != known && states[index] == ENTRY_ERROR) begin
          entry = index;
          found++;
        end
      if (found != 1) fail($sformatf("%s: %0d lock entries other than entry %0d in ERROR, expected exactly one", what, found, known));
    endtask

    task expect_all_free(string what);
      logic [3:0] states [16];
      entry_states(states);
      foreach (states[index])
        if (states[index] != ENTRY_FREE) fail($sformatf("%s: entry %0d in state %0d, expected FREE", what, index, states[index]));
    endtask

    // A (d0,r0) of X closed, its delta reads not issued; B (d1,r0) (d1,r1) of X overlaps A's row 0 and waits in the host
    // ingress buffer with its first beats taken. Stripe bit 5 of A's entry flipped: the entry holds X ^ 0x20, so B's
    // header no longer overlaps it and B is granted a new entry without an abort. B's tag check finds X's word in FLUSH
    // naming A's entry, which is in ERROR by then: SLOT_MISMATCH. The log gives A (ENTRY_PARITY), then B; both are aborted
    // from the log and reissued, A first
    task recovery_waiting_host_header_flip();
      update_state first;
      update_state second;
      update_state retry;
      logic [31:0] result;
      logic [31:0] error_info;
      logic [31:0] count_before;
      logic [31:0] count_after;
      bit [31:0] stripe;
      int entry;
      int way;
      int second_entry;
      int count;
      case_begin("recovery_waiting_host_header_entry_flip");
      wait_idle_status(100);
      stripe = fresh_stripe(55, 8'he2);
      first = partial_update("A (d0,r0) of X", stripe, symbol_mask(0, 0));
      first.expect_error = 1;
      first.forbid_egress = 1;
      first.send_deltas = 0;
      push_bursts(plan_bursts(first, PLAN_SINGLE));
      wait_closed(first, 2000);
      cycles(20);
      lookup(stripe, result);
      entry = result[24:21];
      way = result[29:28];
      if (!result[30] || result[27:25] != TAG_FLUSH)
        fail($sformatf("LOOKUP of 0x%08x gives 0x%08x after A's hi_close, expected HIT and FLUSH", stripe, result));
      expect_entry_state(entry, ENTRY_CLOSED, "A after hi_close");
      second = partial_update("B (d1,r0) (d1,r1) of X", stripe, symbol_mask(0, 1) | symbol_mask(1, 1));
      second.expect_error = 1;
      second.forbid_egress = 1;
      second.send_deltas = 0;
      push_bursts(plan_bursts(second, PLAN_SINGLE));
      cycles(200);
      // the ingress buffer holds B's header and may take its second beat
      if (second.beats_accepted == 0 || second.beats_accepted > 2)
        fail($sformatf("%0d beats of B accepted while closed A overlaps it, expected 1 or 2", second.beats_accepted));
      read_count(count_before);
      csr_write(REG_INJECT, 32'h2 | (32'(entry) << 4) | (32'd5 << 8));
      count = 0;
      while (second.beats_accepted < 4 && count < 200) begin
        @(negedge vif.core_clk);
        count++;
      end
      if (second.beats_accepted < 4)
        fail($sformatf("B's first burst not accepted 200 cycles after the INJECT write that flipped stripe bit 5 of A's entry %0d (%0d beats)",
                       entry, second.beats_accepted));
      expect_error(SOURCE_ENTRY_PARITY, stripe ^ 32'h20, error_info);
      expect_log_entry(error_info, entry, way, "stripe bit 5 of A's entry");
      wait_closed(second, 2000);
      cycles(40);
      other_error_entry(entry, second_entry, "B after its first burst");
      read_count(count_after);
      if (count_after != count_before + 2)
        fail($sformatf("ERR_COUNT %0d -> %0d for the flip of A and B's first burst, expected two errors", count_before, count_after));
      abort_and_clear(error_info, "abort of A from the log");
      expect_reported(second_entry, stripe, "B after the abort of A", error_info);
      if (error_info[11:8] != SOURCE_SLOT_MISMATCH)
        fail($sformatf("ERR_INFO 0x%08x gives source %0d for B, expected %0d", error_info, error_info[11:8], SOURCE_SLOT_MISMATCH));
      expect_log_entry(error_info, second_entry, way, "B's tag check named A's way");
      abort_and_clear(error_info, "abort of B from the log");
      cycles(20);
      expect_no_error("after the aborts of A and B");
      expect_all_free("after the aborts of A and B");
      expect_no_word_left(stripe, "A and B after their aborts");
      retire(first);
      retire(second);
      read_count(count_before);
      retry = partial_update("A reissue", stripe, first.mask);
      copy_data(retry, first);
      push_bursts(plan_bursts(retry, PLAN_SINGLE));
      retry = partial_update("B reissue", stripe, second.mask);
      copy_data(retry, second);
      push_bursts(plan_bursts(retry, PLAN_SINGLE));
      wait_quiet(6000);
      read_count(count_after);
      if (count_after != count_before) fail($sformatf("ERR_COUNT %0d -> %0d over the reissues of A and B", count_before, count_after));
      check_consistent(stripe, 5, "reissues of A and B");
      expect_no_error("reissues of A and B");
      case_end();
    endtask

    // E (d0,r0) of X closed, of its delta reads only the old data issued; H (d0,r0) of Y, another set, stops after its
    // first two beats, so the arbiter stays in H's symbol and the old data header waits in the drive-read ingress buffer.
    // Stripe bit 5 of E's entry flipped meanwhile: when H resumes, no entry holds X, so the delta is a STRAY_DELTA,
    // dropped and only counted, since the log holds E's ENTRY_PARITY. E is aborted from the log and reissued
    task recovery_waiting_delta_header_flip();
      update_state update;
      update_state other;
      update_state retry;
      host_list bursts;
      logic [31:0] result;
      logic [31:0] error_info;
      logic [31:0] logged;
      logic [31:0] count_before;
      logic [31:0] count_after;
      bit [31:0] stripe;
      int entry;
      int way;
      int count;
      case_begin("recovery_waiting_delta_header_entry_flip");
      wait_idle_status(100);
      stripe = fresh_stripe(56, 8'he6);
      update = partial_update("E (d0,r0) of X", stripe, symbol_mask(0, 0));
      update.expect_error = 1;
      update.forbid_egress = 1;
      update.send_deltas = 0;
      push_bursts(plan_bursts(update, PLAN_SINGLE));
      wait_closed(update, 2000);
      cycles(20);
      lookup(stripe, result);
      entry = result[24:21];
      way = result[29:28];
      expect_entry_state(entry, ENTRY_CLOSED, "E after hi_close");
      other = partial_update("H (d0,r0) of Y", fresh_stripe(57, 8'he8), symbol_mask(0, 0));
      bursts = plan_bursts(other, PLAN_SINGLE);
      bursts[0].hold_before_beat = 2;
      push_bursts(bursts);
      count = 0;
      while (other.beats_accepted < 2 && count < 200) begin
        @(negedge vif.core_clk);
        count++;
      end
      if (other.beats_accepted != 2) fail($sformatf("%0d beats of H accepted, expected its first two", other.beats_accepted));
      cycles(10);
      push_drive(stripe, 0, 0, 0, null);
      count = 0;
      while (!(drive_busy && drive_beat >= 1) && count < 200) begin
        @(negedge vif.core_clk);
        count++;
      end
      cycles(20);
      // symbols enter whole, so the delta waits behind H's symbol with at most two beats taken
      if (!drive_busy || drive_beat == 0 || drive_beat > 2)
        fail($sformatf("old data of E: %0d beats accepted while H's symbol is unfinished, expected 1 or 2", drive_busy ? drive_beat : 4));
      read_count(count_before);
      csr_write(REG_INJECT, 32'h2 | (32'(entry) << 4) | (32'd5 << 8));
      expect_error(SOURCE_ENTRY_PARITY, stripe ^ 32'h20, error_info);
      expect_log_entry(error_info, entry, way, "stripe bit 5 of E's entry");
      read_count(count_after);
      if (count_after != count_before + 1)
        fail($sformatf("ERR_COUNT %0d -> %0d after the flip of E with the delta still waiting, expected one error", count_before, count_after));
      if (!drive_busy || drive_beat > 2 || other.beats_accepted != 2)
        fail("the old data of E or H moved while H's symbol was held");
      bursts[0].hold_before_beat = -1;
      wait_host_idle(2000);
      wait_drive_idle(2000);
      cycles(40);
      read_count(count_after);
      if (count_after != count_before + 2)
        fail($sformatf("ERR_COUNT %0d -> %0d after the old data of X passed E's flipped entry, expected the flip and one STRAY_DELTA",
                       count_before, count_after));
      csr_read(REG_ERR_INFO, logged);
      if (logged != error_info) fail($sformatf("ERR_INFO 0x%08x after the stray delta, expected E's record 0x%08x", logged, error_info));
      abort_from_log(error_info, 200);
      retire(update);
      expect_entry_state(entry, ENTRY_FREE, "E after its abort");
      expect_no_word_left(stripe, "E after its abort");
      wait_finished(other, 4000);
      retry = partial_update("E reissue", stripe, update.mask);
      copy_data(retry, update);
      push_bursts(plan_bursts(retry, PLAN_SINGLE));
      wait_quiet(4000);
      read_count(count_after);
      if (count_after != count_before + 2) fail($sformatf("ERR_COUNT %0d -> %0d after E's reissue and H", count_before, count_after));
      check_consistent(stripe, 5, "E's reissue");
      check_consistent(other.stripe, 5, "H");
      expect_no_error("E's reissue and H");
      case_end();
    endtask

    // the number of lock entries, seen at the ports: closed updates of separate sets, their deltas held back, until one
    // is not granted; the deltas are then released and every update completes
    task count_entries(output int entries);
      update_state updates [$];
      update_state update;
      int count;
      entries = 0;
      for (int index = 0; index < 17; index++) begin
        update = partial_update($sformatf("entry count %0d", index), fresh_stripe(61, 8'h10 + index), symbol_mask(0, 0));
        update.hold_deltas = 1;
        push_bursts(plan_bursts(update, PLAN_SINGLE));
        updates.push_back(update);
        count = 0;
        while (!update.closed && count < 300) begin
          @(negedge vif.core_clk);
          count++;
        end
        if (!update.closed) break;
        entries++;
      end
      if (entries > 16) fail("17 closed updates granted, expected at most 16 lock entries");
      foreach (updates[index]) updates[index].hold_deltas = 0;
      wait_quiet(10000);
      info($sformatf("N_OPEN seen at the ports: %0d", entries));
    endtask

    // closed updates of separate sets, their deltas held back, in the lowest free entries
    task hold_entries(input int number, input int set, input string what, ref update_state holders [$]);
      update_state holder;
      for (int index = 0; index < number; index++) begin
        holder = partial_update($sformatf("%s holder %0d", what, index), fresh_stripe(62, set + index), symbol_mask(0, 0));
        holder.hold_deltas = 1;
        push_bursts(plan_bursts(holder, PLAN_SINGLE));
        wait_closed(holder, 2000);
        holders.push_back(holder);
      end
    endtask

    // E (d0,r0) of X closed in entry target, its delta reads not issued, the entries below it held by H's first burst
    // and by closed updates; H (d0,r0) (d1,r1) of Z, another set, stops after the first two beats of its second burst,
    // so the arbiter stays in H's symbol and the old data header of drive 0 row 0 of Y = X ^ (1 << 17) waits in the
    // drive-read ingress buffer. Y has no update. Stripe bit 17 of E's entry flipped meanwhile: the entry then holds Y
    // and goes to ERROR, but an entry whose parity failed takes no delta, so the delta matches no entry: STRAY_DELTA,
    // counted only, since the log holds E's record. E is aborted from the log and reissued
    task delta_header_flip_match_round(int target);
      update_state update;
      update_state other;
      update_state retry;
      update_state holders [$];
      host_list bursts;
      logic [31:0] result;
      logic [31:0] error_info;
      logic [31:0] logged;
      logic [31:0] count_before;
      logic [31:0] count_after;
      bit [31:0] stripe;
      bit [31:0] flipped;
      string round;
      int entry;
      int way;
      int count;
      round = $sformatf("E in entry %0d", target);
      stripe = fresh_stripe(58, 8'h40 + target);
      flipped = stripe ^ 32'h0002_0000;
      other = partial_update("H (d0,r0) (d1,r1) of Z", fresh_stripe(59, 8'h50 + target), symbol_mask(0, 0) | symbol_mask(1, 1));
      bursts = plan_bursts(other, PLAN_SINGLE);
      bursts[1].hold_before_beat = 2;
      if (target > 0) begin
        host_queue.push_back(bursts[0]);
        wait_host_idle(2000);
      end
      hold_entries((target > 0) ? target - 1 : 0, 8'h60, round, holders);
      update = partial_update("E (d0,r0) of X", stripe, symbol_mask(0, 0));
      update.expect_error = 1;
      update.forbid_egress = 1;
      update.send_deltas = 0;
      push_bursts(plan_bursts(update, PLAN_SINGLE));
      wait_closed(update, 2000);
      cycles(20);
      lookup(stripe, result);
      entry = result[24:21];
      way = result[29:28];
      if (entry != target) fail($sformatf("%s: LOOKUP of X gives 0x%08x, SLOT %0d", round, result, entry));
      expect_entry_state(entry, ENTRY_CLOSED, $sformatf("%s: E after hi_close", round));
      expect_lookup(flipped, 0, $sformatf("%s: Y before the flip", round));
      if (target == 0) host_queue.push_back(bursts[0]);
      host_queue.push_back(bursts[1]);
      count = 0;
      while (other.beats_accepted < 6 && count < 400) begin
        @(negedge vif.core_clk);
        count++;
      end
      if (other.beats_accepted != 6)
        fail($sformatf("%s: %0d beats of H accepted, expected its first burst and two beats of its second", round, other.beats_accepted));
      cycles(10);
      push_drive(flipped, 0, 0, 0, null);
      count = 0;
      while (!(drive_busy && drive_beat >= 1) && count < 200) begin
        @(negedge vif.core_clk);
        count++;
      end
      cycles(20);
      if (!drive_busy || drive_beat == 0 || drive_beat > 2)
        fail($sformatf("%s: old data of Y: %0d beats accepted while H's symbol is unfinished, expected 1 or 2", round,
                       drive_busy ? drive_beat : 4));
      read_count(count_before);
      csr_write(REG_INJECT, 32'h2 | (32'(entry) << 4) | (32'd17 << 8));
      expect_error(SOURCE_ENTRY_PARITY, flipped, error_info);
      expect_log_entry(error_info, entry, way, $sformatf("%s: stripe bit 17 of E's entry", round));
      read_count(count_after);
      if (count_after != count_before + 1)
        fail($sformatf("%s: ERR_COUNT %0d -> %0d after the flip of E with the delta still waiting, expected one error", round,
                       count_before, count_after));
      if (!drive_busy || drive_beat > 2 || other.beats_accepted != 6)
        fail($sformatf("%s: the old data of Y or H moved while H's symbol was held", round));
      bursts[1].hold_before_beat = -1;
      wait_host_idle(2000);
      // the holders' deltas stay queued, so only the burst of Y is waited for
      count = 0;
      while (drive_busy && count < 2000) begin
        @(negedge vif.core_clk);
        count++;
      end
      if (drive_busy) fail($sformatf("%s: old data of Y not accepted 2000 cycles after H resumed", round));
      cycles(40);
      read_count(count_after);
      if (count_after != count_before + 2)
        fail($sformatf("%s: ERR_COUNT %0d -> %0d after the old data of Y passed E's entry, which holds Y with its parity failed, expected the flip and one STRAY_DELTA",
                       round, count_before, count_after));
      csr_read(REG_ERR_INFO, logged);
      if (logged != error_info)
        fail($sformatf("%s: ERR_INFO 0x%08x after the delta of Y, expected E's record 0x%08x", round, logged, error_info));
      expect_entry_state(entry, ENTRY_ERROR, $sformatf("%s: E after the delta of Y", round));
      abort_from_log(error_info, 200);
      retire(update);
      expect_entry_state(entry, ENTRY_FREE, $sformatf("%s: E after its abort", round));
      expect_no_word_left(stripe, $sformatf("%s: E after its abort", round));
      expect_lookup(flipped, 0, $sformatf("%s: Y after the abort of E", round));
      foreach (holders[index]) holders[index].hold_deltas = 0;
      wait_finished(other, 4000);
      retry = partial_update("E reissue", stripe, update.mask);
      copy_data(retry, update);
      push_bursts(plan_bursts(retry, PLAN_SINGLE));
      wait_quiet(6000);
      read_count(count_after);
      if (count_after != count_before + 2)
        fail($sformatf("%s: ERR_COUNT %0d -> %0d after E's reissue, H and the holders", round, count_before, count_after));
      check_consistent(stripe, 5, $sformatf("%s: E's reissue", round));
      check_consistent(other.stripe, 5, $sformatf("%s: H", round));
      foreach (holders[index]) check_consistent(holders[index].stripe, 5, $sformatf("%s: holder %0d", round, index));
      expect_no_error($sformatf("%s: E's reissue and H", round));
    endtask

    // E (d2,r1) of X closed in entry target, its delta reads not issued, the entries below it held by F and by closed
    // updates; F (d0,r0) of Y = X ^ (1 << 20) closed, its deltas held back. B (d3,r0) of Y overlaps F's row 0 and waits
    // in the host ingress buffer. Stripe bit 20 of E's entry flipped: the entry then holds Y and goes to ERROR with
    // hi_close accepted, and its diagonal 3 overlaps B. F's deltas released: F finishes, and B waits on E until E's
    // abort. B then opens a new update of Y and finishes; E is reissued
    task host_header_flip_match_round(int target);
      update_state update;
      update_state first;
      update_state second;
      update_state retry;
      update_state holders [$];
      host_list first_bursts;
      logic [31:0] result;
      logic [31:0] error_info;
      logic [31:0] count_before;
      logic [31:0] count_after;
      bit [31:0] stripe;
      bit [31:0] flipped;
      string round;
      int entry;
      int way;
      int first_entry;
      round = $sformatf("E in entry %0d", target);
      stripe = fresh_stripe(60, 8'h48 + target);
      flipped = stripe ^ 32'h0010_0000;
      first = partial_update("F (d0,r0) of Y", flipped, symbol_mask(0, 0));
      first.hold_deltas = 1;
      first_bursts = plan_bursts(first, PLAN_SINGLE);
      if (target > 0) begin
        push_bursts(first_bursts);
        wait_closed(first, 2000);
      end
      hold_entries((target > 0) ? target - 1 : 0, 8'h68, round, holders);
      update = partial_update("E (d2,r1) of X", stripe, symbol_mask(1, 2));
      update.expect_error = 1;
      update.forbid_egress = 1;
      update.send_deltas = 0;
      push_bursts(plan_bursts(update, PLAN_SINGLE));
      wait_closed(update, 2000);
      if (target == 0) begin
        push_bursts(first_bursts);
        wait_closed(first, 2000);
      end
      cycles(20);
      lookup(stripe, result);
      entry = result[24:21];
      way = result[29:28];
      if (entry != target) fail($sformatf("%s: LOOKUP of X gives 0x%08x, SLOT %0d", round, result, entry));
      expect_entry_state(entry, ENTRY_CLOSED, $sformatf("%s: E after hi_close", round));
      lookup(flipped, result);
      first_entry = result[24:21];
      if (!result[30] || first_entry == entry)
        fail($sformatf("%s: LOOKUP of Y 0x%08x gives 0x%08x after F's hi_close, expected HIT in an entry other than E's", round,
                       flipped, result));
      expect_entry_state(first_entry, ENTRY_CLOSED, $sformatf("%s: F after hi_close", round));
      second = partial_update("B (d3,r0) of Y", flipped, symbol_mask(0, 3));
      push_bursts(plan_bursts(second, PLAN_SINGLE));
      cycles(200);
      if (second.beats_accepted == 0 || second.beats_accepted > 2)
        fail($sformatf("%s: %0d beats of B accepted while closed F overlaps it, expected 1 or 2", round, second.beats_accepted));
      read_count(count_before);
      csr_write(REG_INJECT, 32'h2 | (32'(entry) << 4) | (32'd20 << 8));
      expect_error(SOURCE_ENTRY_PARITY, flipped, error_info);
      expect_log_entry(error_info, entry, way, $sformatf("%s: stripe bit 20 of E's entry", round));
      first.hold_deltas = 0;
      wait_finished(first, 4000);
      cycles(200);
      if (second.beats_accepted > 2)
        fail($sformatf("%s: %0d beats of B accepted after F finished, expected at most 2 while E's entry holds Y in ERROR and overlaps B",
                       round, second.beats_accepted));
      expect_entry_state(entry, ENTRY_ERROR, $sformatf("%s: E after F finished", round));
      read_count(count_after);
      if (count_after != count_before + 1)
        fail($sformatf("%s: ERR_COUNT %0d -> %0d after the flip of E and F's deltas, expected one error", round, count_before,
                       count_after));
      // B may take E's entry as soon as the sweep ends, so the entry's state is not read after the abort
      abort_from_log(error_info, 200);
      retire(update);
      expect_no_word_left(stripe, $sformatf("%s: E after its abort", round));
      wait_finished(second, 4000);
      foreach (holders[index]) holders[index].hold_deltas = 0;
      retry = partial_update("E reissue", stripe, update.mask);
      copy_data(retry, update);
      push_bursts(plan_bursts(retry, PLAN_SINGLE));
      wait_quiet(6000);
      read_count(count_after);
      if (count_after != count_before + 1)
        fail($sformatf("%s: ERR_COUNT %0d -> %0d after B, E's reissue and the holders", round, count_before, count_after));
      check_consistent(stripe, 5, $sformatf("%s: E's reissue", round));
      check_consistent(flipped, 5, $sformatf("%s: F and B", round));
      foreach (holders[index]) check_consistent(holders[index].stripe, 5, $sformatf("%s: holder %0d", round, index));
      expect_no_error($sformatf("%s: B and E's reissue", round));
    endtask

    // one round with E in each lock entry
    task recovery_waiting_header_flip_match();
      int entries;
      wait_idle_status(100);
      count_entries(entries);
      case_begin("recovery_waiting_delta_header_entry_flip_match");
      for (int target = 0; target < entries; target++) delta_header_flip_match_round(target);
      case_end();
      case_begin("recovery_waiting_host_header_entry_flip_match");
      for (int target = 0; target < entries; target++) host_header_flip_match_round(target);
      case_end();
    endtask

    // the INJECT write from a drive point, and a host burst offered gap core cycles after that drive point (as in
    // close_then_abort). written: core cycle of the INJECT write's address handshake, counted as in
    // watch_address_handshake; accepted: core cycle at which the burst's first beat is taken
    task inject_with_burst(host_burst burst, int gap, logic [31:0] command, output longint written, output longint accepted);
      int status;
      int count;
      axi_step();
      #1;
      burst.gap_before = gap;
      host_queue.push_back(burst);
      fork
        begin
          axi_write(REG_INJECT, command, 4'hf, 0, 0, 0, status);
          if (status != 0) fail(axi_error_text);
        end
        watch_address_handshake(0, written);
      join
      count = 0;
      while (burst.header_cycle < 0 && count < 400) begin
        cycles(1);
        count++;
      end
      accepted = burst.header_cycle;
      if (accepted < 0) fail($sformatf("first beat of the burst of stripe 0x%08x not taken 400 cycles after the INJECT write", burst.stripe));
    endtask

    // A (d1,r1) of X opens in entry 0 and B (d3,r3) of Y = X XOR 8 in entry 1, neither closed. Stripe bit 3 of entry 0
    // flipped: the entry then holds Y and goes to ERROR. B's closing burst (d2,r2) joins entry 1, since entry 0 failed
    // its parity and takes no burst; A's closing burst (d0,r0) finds no entry of X, opens entry 2 and fails there with
    // SLOT_MISMATCH. Both records are aborted from the log, B finishes and A is reissued. With gap >= 0 the INJECT write
    // and B's closing burst are timed together (inject_with_burst); delta: B's first beat minus the INJECT write's
    // address handshake, in core cycles
    // the reissue of an aborted update: it completes, ERR_COUNT then reads expected, and its rows match the reference
    task reissue_checked(update_state aborted, string name, logic [31:0] expected, string what);
      update_state retry;
      logic [31:0] count;
      retry = partial_update(name, aborted.stripe, aborted.mask);
      copy_data(retry, aborted);
      push_bursts(plan_bursts(retry, PLAN_SINGLE));
      wait_quiet(4000);
      wait_idle_status(100);
      read_count(count);
      if (count != expected) fail($sformatf("%s: ERR_COUNT %0d after the reissue, expected %0d", what, count, expected));
      check_consistent(aborted.stripe, 5, what);
      expect_no_error(what);
    endtask

    task flip_onto_open_update_round(input bit [31:0] stripe, input int gap, input string round, output longint delta);
      update_state first;
      update_state second;
      host_burst closing;
      logic [31:0] error_info;
      logic [31:0] command;
      logic [31:0] count_before;
      logic [31:0] count_after;
      longint written;
      longint accepted;
      bit [31:0] other;
      int entry;
      int way;
      int first_way;
      other = stripe ^ 32'h8;
      delta = 0;
      first = partial_update($sformatf("A (d1,r1) (d0,r0) of X, %s", round), stripe, symbol_mask(1, 1) | symbol_mask(0, 0));
      first.expect_error = 1;
      first.forbid_egress = 1;
      first.send_deltas = 0;
      second = partial_update($sformatf("B (d3,r3) (d2,r2) of Y, %s", round), other, symbol_mask(3, 3) | symbol_mask(2, 2));
      second.hold_deltas = 1;
      host_queue.push_back(new_host_burst(first, 1, 1, 0));
      wait_host_idle(2000);
      cycles(20);
      open_entry_of(stripe, entry, first_way, $sformatf("%s: A", round));
      if (entry != 0) fail($sformatf("%s: A opened in entry %0d, expected entry 0", round, entry));
      host_queue.push_back(new_host_burst(second, 3, 3, 0));
      wait_host_idle(2000);
      cycles(20);
      open_entry_of(other, entry, way, $sformatf("%s: B", round));
      if (entry != 1) fail($sformatf("%s: LOOKUP of Y gives SLOT %0d, expected OPEN in slot 1", round, entry));
      // X and Y of the untimed round are in sets not used before in the run
      if (gap < 0 && (first_way != 0 || way != 0))
        fail($sformatf("%s: LOOKUP gives WAY %0d for X and WAY %0d for Y, expected way 0 for both", round, first_way, way));
      read_count(count_before);
      command = 32'h2 | (32'd3 << 8);
      closing = new_host_burst(second, 2, 2, 0);
      closing.close = 1;
      if (gap >= 0) begin
        inject_with_burst(closing, gap, command, written, accepted);
        delta = accepted - written;
        info($sformatf("%s: INJECT write's address handshake at cycle %0d, first beat of B's closing burst taken at cycle %0d (%0d)",
                       round, written, accepted, delta));
      end else begin
        csr_write(REG_INJECT, command);
      end
      expect_error(SOURCE_ENTRY_PARITY, other, error_info);
      expect_log_entry(error_info, 0, first_way, $sformatf("%s: stripe bit 3 of entry 0", round));
      if (error_info[27:20] != other[7:0])
        fail($sformatf("%s: ERR_INFO 0x%08x gives SET 0x%02x, expected 0x%02x", round, error_info, error_info[27:20], other[7:0]));
      if (gap < 0) host_queue.push_back(closing);
      wait_closed(second, 2000);
      cycles(20);
      // B's deltas are held, so B's entry stays CLOSED
      expect_entry_state(1, ENTRY_CLOSED, $sformatf("%s: B's closing burst, B's entry 1", round));
      expect_entry_state(0, ENTRY_ERROR, $sformatf("%s: entry 0 after B's closing burst", round));
      closing = new_host_burst(first, 0, 0, 0);
      closing.close = 1;
      host_queue.push_back(closing);
      wait_closed(first, 2000);
      cycles(40);
      expect_entry_state(2, ENTRY_ERROR, $sformatf("%s: A's closing burst in entry 2", round));
      read_count(count_after);
      if (count_after != count_before + 2)
        fail($sformatf("%s: ERR_COUNT %0d -> %0d after the closing bursts, expected ENTRY_PARITY of entry 0 and SLOT_MISMATCH of entry 2",
                       round, count_before, count_after));
      second.hold_deltas = 0;
      abort_and_clear(error_info, $sformatf("%s: abort of entry 0 from the log", round));
      expect_reported(2, stripe, $sformatf("%s: A's closing burst in entry 2", round), error_info);
      if (error_info[11:8] != SOURCE_SLOT_MISMATCH)
        fail($sformatf("%s: ERR_INFO 0x%08x gives source %0d for entry 2, expected %0d", round, error_info, error_info[11:8],
                       SOURCE_SLOT_MISMATCH));
      expect_log_entry(error_info, 2, first_way, $sformatf("%s: A's closing burst, tag check named A's way", round));
      abort_and_clear(error_info, $sformatf("%s: abort of entry 2 from the log", round));
      cycles(20);
      expect_no_error($sformatf("%s: after the aborts of entries 0 and 2", round));
      wait_finished(second, 4000);
      expect_all_free($sformatf("%s: after B finished and the aborts of entries 0 and 2", round));
      expect_no_word_left(stripe, $sformatf("%s: A after the aborts of entries 0 and 2", round));
      retire(first);
      // ERR_COUNT counts the two logged errors only
      reissue_checked(first, $sformatf("A reissue, %s", round), count_before + 2, $sformatf("%s: A's reissue", round));
      check_consistent(other, 5, $sformatf("%s: B", round));
    endtask

    // the closing bursts sent after the log holds the flip
    task recovery_flip_onto_open_update();
      longint delta;
      case_begin("recovery_flip_onto_open_update_closing_bursts");
      wait_idle_status(100);
      flip_onto_open_update_round(fresh_stripe(63, 8'h31), -1, "untimed", delta);
      case_end();
    endtask

    // A (d0,r1) of X opens in entry 0; B (d2,r1) of Y = X XOR 8 closes in entry 1, its deltas held: old data of (d2,r1),
    // old P of row 1, old Q of row 3. Stripe bit 3 of entry 0 flipped: the entry then holds Y and row 1 in ERROR, but
    // takes no delta, so B takes all three and finishes. A's closing burst (d1,r0) opens a free entry and fails with
    // SLOT_MISMATCH; both records are aborted from the log and A is reissued
    task recovery_flip_onto_closed_update_deltas();
      update_state first;
      update_state second;
      update_state retry;
      host_burst closing;
      logic [3:0] states [16];
      logic [31:0] error_info;
      logic [31:0] result;
      logic [31:0] count_before;
      logic [31:0] count_after;
      bit [31:0] stripe;
      bit [31:0] other;
      int entry;
      int way;
      int first_way;
      int count;
      case_begin("recovery_flip_onto_closed_update_deltas");
      wait_idle_status(100);
      stripe = fresh_stripe(64, 8'h32);
      other = stripe ^ 32'h8;
      first = partial_update("A (d0,r1) (d1,r0) of X", stripe, symbol_mask(1, 0) | symbol_mask(0, 1));
      first.expect_error = 1;
      first.forbid_egress = 1;
      first.send_deltas = 0;
      second = partial_update("B (d2,r1) of Y", other, symbol_mask(1, 2));
      second.hold_deltas = 1;
      host_queue.push_back(new_host_burst(first, 0, 1, 0));
      wait_host_idle(2000);
      cycles(20);
      open_entry_of(stripe, entry, first_way, "A");
      if (entry != 0) fail($sformatf("A opened in entry %0d, expected entry 0", entry));
      push_bursts(plan_bursts(second, PLAN_SINGLE));
      wait_closed(second, 2000);
      cycles(20);
      lookup(other, result);
      if (!result[30] || result[24:21] != 1)
        fail($sformatf("LOOKUP of Y 0x%08x gives 0x%08x after B's hi_close, expected HIT and SLOT 1", other, result));
      expect_entry_state(1, ENTRY_CLOSED, "B after hi_close");
      if (model.drive_queue.size() != 3)
        fail($sformatf("%0d delta bursts of B queued, expected old data of (d2,r1), old P of row 1 and old Q of row 3",
                       model.drive_queue.size()));
      read_count(count_before);
      csr_write(REG_INJECT, 32'h2 | (32'd3 << 8));
      expect_error(SOURCE_ENTRY_PARITY, other, error_info);
      expect_log_entry(error_info, 0, first_way, "stripe bit 3 of entry 0");
      // the drive channels return B's three deltas
      second.hold_deltas = 0;
      wait_inputs(second, 2000);
      count = 0;
      while (!second.finished && count < 400) begin
        cycles(1);
        count++;
      end
      if (!second.finished) begin
        entry_states(states);
        fail($sformatf("B's three deltas accepted, B not finished 400 cycles later: entry 0 in state %0d, entry 1 in state %0d",
                       states[0], states[1]));
      end
      read_count(count_after);
      if (count_after != count_before + 1)
        fail($sformatf("ERR_COUNT %0d -> %0d after B's deltas, expected the flip only", count_before, count_after));
      // A's closing burst
      closing = new_host_burst(first, 1, 0, 0);
      closing.close = 1;
      host_queue.push_back(closing);
      wait_closed(first, 2000);
      cycles(40);
      other_error_entry(0, entry, "A's closing burst");
      read_count(count_after);
      if (count_after != count_before + 2)
        fail($sformatf("ERR_COUNT %0d -> %0d after A's closing burst, expected ENTRY_PARITY and SLOT_MISMATCH", count_before, count_after));
      abort_and_clear(error_info, "abort of entry 0 from the log");
      expect_reported(entry, stripe, "A's closing burst", error_info);
      if (error_info[11:8] != SOURCE_SLOT_MISMATCH)
        fail($sformatf("ERR_INFO 0x%08x gives source %0d for A's closing burst, expected %0d", error_info, error_info[11:8],
                       SOURCE_SLOT_MISMATCH));
      expect_log_entry(error_info, entry, first_way, "A's closing burst, tag check named A's way");
      abort_and_clear(error_info, "abort of A's second entry from the log");
      cycles(20);
      expect_no_error("after the aborts of A's two entries");
      expect_all_free("after the aborts of A's two entries");
      expect_no_word_left(stripe, "A after its aborts");
      retire(first);
      retry = partial_update("A reissue", stripe, first.mask);
      copy_data(retry, first);
      push_bursts(plan_bursts(retry, PLAN_SINGLE));
      wait_quiet(4000);
      wait_idle_status(100);
      read_count(count_after);
      if (count_after != count_before + 2)
        fail($sformatf("ERR_COUNT %0d -> %0d after A's reissue, expected the two logged errors only", count_before, count_after));
      check_consistent(stripe, 5, "A's reissue");
      check_consistent(other, 5, "B");
      expect_no_error("B and A's reissue");
      case_end();
    endtask

    // C (d1,r1) of X open in entry 0; its closing burst (d0,r0) offered gap cycles after a drive point, with the INJECT
    // write of stripe bit 3 of entry 0. seen: the closing burst found the flip (SLOT_MISMATCH in a new entry) rather
    // than joining entry 0. delta: its first beat minus the INJECT write's address handshake, in core cycles
    task flip_seen_round(input bit [31:0] stripe, input int gap, output longint delta, output bit seen);
      update_state first;
      update_state retry;
      host_burst closing;
      logic [31:0] error_info;
      logic [31:0] count_before;
      logic [31:0] count_after;
      longint written;
      longint accepted;
      string outcome;
      int entry;
      int way;
      first = partial_update($sformatf("C (d1,r1) (d0,r0) of X, gap %0d", gap), stripe, symbol_mask(1, 1) | symbol_mask(0, 0));
      first.expect_error = 1;
      first.forbid_egress = 1;
      first.send_deltas = 0;
      host_queue.push_back(new_host_burst(first, 1, 1, 0));
      wait_host_idle(2000);
      cycles(20);
      open_entry_of(stripe, entry, way, $sformatf("gap %0d: C", gap));
      if (entry != 0) fail($sformatf("gap %0d: C opened in entry %0d, expected entry 0", gap, entry));
      read_count(count_before);
      closing = new_host_burst(first, 0, 0, 0);
      closing.close = 1;
      inject_with_burst(closing, gap, 32'h2 | (32'd3 << 8), written, accepted);
      delta = accepted - written;
      expect_error(SOURCE_ENTRY_PARITY, stripe ^ 32'h8, error_info);
      wait_closed(first, 2000);
      cycles(40);
      read_count(count_after);
      seen = count_after == count_before + 2;
      outcome = seen ? "new entry, SLOT_MISMATCH" : "joined entry 0";
      info($sformatf("gap %0d: INJECT write's address handshake at cycle %0d, first beat of C's closing burst taken at cycle %0d (%0d): %s",
                     gap, written, accepted, delta, outcome));
      if (count_after != count_before + 1 && !seen)
        fail($sformatf("gap %0d: ERR_COUNT %0d -> %0d, expected up by one (closing burst joined entry 0) or two (SLOT_MISMATCH)", gap,
                       count_before, count_after));
      abort_and_clear(error_info, $sformatf("gap %0d: abort of entry 0 from the log", gap));
      if (seen) begin
        other_error_entry(0, entry, $sformatf("gap %0d: C's closing burst", gap));
        expect_reported(entry, stripe, $sformatf("gap %0d: C's closing burst", gap), error_info);
        if (error_info[11:8] != SOURCE_SLOT_MISMATCH)
          fail($sformatf("gap %0d: ERR_INFO 0x%08x gives source %0d, expected %0d", gap, error_info, error_info[11:8], SOURCE_SLOT_MISMATCH));
        abort_and_clear(error_info, $sformatf("gap %0d: abort of C's second entry from the log", gap));
      end
      cycles(20);
      expect_no_error($sformatf("gap %0d: after the aborts", gap));
      expect_all_free($sformatf("gap %0d: after the aborts", gap));
      retire(first);
      retry = partial_update($sformatf("C reissue, gap %0d", gap), stripe, first.mask);
      copy_data(retry, first);
      push_bursts(plan_bursts(retry, PLAN_SINGLE));
      wait_quiet(4000);
      check_consistent(stripe, 5, $sformatf("gap %0d: C's reissue", gap));
    endtask

    // B's closing burst checked 0 to 4 core cycles after the cycle in which the INJECT flip of entry 0 takes effect. The
    // flip cycle is found at the ports first: C's own closing burst, offered with the INJECT write as B's is, joins
    // entry 0 while the check comes before the flip and opens a new entry from the first check after it. The
    // smallest such delta (first beat minus the INJECT write's address handshake) is offset 0
    task recovery_flip_header_offsets();
      longint delta;
      longint deltas [FLIP_GAP_LAST + 1];
      bit seen [FLIP_GAP_LAST + 1];
      bit [31:0] stripe;
      int boundary;
      bit reached [5];
      case_begin("recovery_flip_header_offsets");
      wait_idle_status(100);
      stripe = fresh_stripe(65, 8'h34);
      boundary = -1;
      for (int gap = FLIP_GAP_FIRST; gap <= FLIP_GAP_LAST; gap++) begin
        flip_seen_round(stripe, gap, deltas[gap], seen[gap]);
        if (seen[gap] && boundary < 0) boundary = gap;
        if (!seen[gap] && boundary >= 0)
          fail($sformatf("gap %0d: C's closing burst joined entry 0 after gap %0d found the flip", gap, boundary));
        if (gap > FLIP_GAP_FIRST && deltas[gap] != deltas[gap - 1] + 1)
          fail($sformatf("gap %0d: first beat %0d cycles from the INJECT write, %0d with gap %0d", gap, deltas[gap], deltas[gap - 1],
                         gap - 1));
      end
      if (boundary <= FLIP_GAP_FIRST) begin
        fail($sformatf("no gap from %0d to %0d put C's closing burst before the flip and another after it", FLIP_GAP_FIRST,
                       FLIP_GAP_LAST));
        case_end();
        return;
      end
      info($sformatf("flip cycle: the first check that sees it is of a first beat taken %0d core cycles after the INJECT write's address handshake",
                     deltas[boundary]));
      foreach (reached[offset]) reached[offset] = 0;
      for (int offset = 0; offset < 5; offset++) begin
        flip_onto_open_update_round(stripe ^ 32'h0100_0000, boundary + offset, $sformatf("flip offset %0d", offset), delta);
        if (delta - deltas[boundary] >= 0 && delta - deltas[boundary] < 5) reached[delta - deltas[boundary]] = 1;
        info($sformatf("flip offset %0d: B's first beat %0d core cycles after the first beat that saw the flip", offset, delta - deltas[boundary]));
      end
      foreach (reached[offset])
        if (!reached[offset]) fail($sformatf("no round put B's closing burst %0d core cycles after the flip", offset));
      case_end();
    endtask

    // U (d0,r0) of X opens an entry, its tag write parity flipped by INJECT; U's burst (d2,r2) fails with TAG_PARITY,
    // so the entry is in ERROR and not closed. Then one bit of that entry is flipped: the entry takes no beat of U from
    // then on, so the flip is counted and the abort from the log acts at once once U's closing burst (d1,r1) is accepted.
    // That burst opens another entry, whose tag check reads X's word with the flipped parity bit and fails with
    // TAG_PARITY; both are aborted from the log and U is reissued
    task flip_entry_in_error_round(bit [31:0] stripe, int flipped_bit, string round);
      update_state update;
      host_burst closing;
      logic [31:0] error_info;
      logic [31:0] count_before;
      logic [31:0] count_after;
      int entry;
      int second_entry;
      update = partial_update($sformatf("U (d0,r0) (d2,r2) (d1,r1) of X, %s", round), stripe,
                              symbol_mask(0, 0) | symbol_mask(2, 2) | symbol_mask(1, 1));
      update.expect_error = 1;
      update.forbid_egress = 1;
      update.send_deltas = 0;
      read_count(count_before);
      csr_write(REG_INJECT, 32'h1);
      host_queue.push_back(new_host_burst(update, 0, 0, 0));
      wait_host_idle(2000);
      cycles(20);
      host_queue.push_back(new_host_burst(update, 2, 2, 0));
      expect_error(SOURCE_TAG_PARITY, stripe, error_info);
      entry = error_info[3:0];
      if (!error_info[6]) fail($sformatf("%s: ERR_INFO 0x%08x names no entry for U's TAG_PARITY", round, error_info));
      wait_host_idle(2000);
      cycles(20);
      expect_entry_state(entry, ENTRY_ERROR, $sformatf("%s: U's entry after TAG_PARITY", round));
      read_count(count_after);
      if (count_after != count_before + 1)
        fail($sformatf("%s: ERR_COUNT %0d -> %0d after U's TAG_PARITY, expected one error", round, count_before, count_after));
      csr_write(REG_INJECT, 32'h2 | (32'(entry) << 4) | (32'(flipped_bit) << 8));
      cycles(20);
      read_count(count_after);
      if (count_after != count_before + 2)
        fail($sformatf("%s: ERR_COUNT %0d -> %0d 20 cycles after bit %0d of entry %0d in ERROR flipped, expected the flip counted",
                       round, count_before, count_after, flipped_bit, entry));
      closing = new_host_burst(update, 1, 1, 0);
      closing.close = 1;
      host_queue.push_back(closing);
      wait_closed(update, 2000);
      cycles(20);
      other_error_entry(entry, second_entry, $sformatf("%s: U's closing burst", round));
      abort_and_clear(error_info, $sformatf("%s: abort of U's entry %0d from the log", round, entry));
      expect_entry_state(entry, ENTRY_FREE, $sformatf("%s: U's entry %0d after its abort", round, entry));
      expect_reported(second_entry, stripe, $sformatf("%s: U's closing burst", round), error_info);
      // the tag word of X still carries the flipped parity bit when the closing burst reads it
      if (error_info[11:8] != SOURCE_TAG_PARITY)
        fail($sformatf("%s: ERR_INFO 0x%08x gives source %0d for U's closing burst, expected %0d", round, error_info,
                       error_info[11:8], SOURCE_TAG_PARITY));
      abort_and_clear(error_info, $sformatf("%s: abort of entry %0d from the log", round, second_entry));
      cycles(20);
      expect_no_error($sformatf("%s: after both aborts", round));
      expect_all_free($sformatf("%s: after both aborts", round));
      expect_no_word_left(stripe, $sformatf("%s: U after both aborts", round));
      retire(update);
      // ERR_COUNT counts the two TAG_PARITY errors and the flip
      reissue_checked(update, $sformatf("U reissue, %s", round), count_before + 3, $sformatf("%s: U's reissue", round));
    endtask

    task recovery_flip_entry_in_error();
      case_begin("recovery_flip_entry_in_error");
      wait_idle_status(100);
      flip_entry_in_error_round(fresh_stripe(66, 8'h35), 32, "parity bit");
      wait_idle_status(100);
      flip_entry_in_error_round(fresh_stripe(67, 8'h36), 3, "stripe bit 3");
      case_end();
    endtask

    // abort before hi_close
    task abort_before_close_round(bit [31:0] stripe, bit overwrite, int flipped_bit, bit abort_first, string round);
      update_state update;
      host_burst closing;
      logic [31:0] error_info;
      logic [31:0] logged_stripe;
      logic [31:0] status;
      logic [31:0] result;
      logic [31:0] count_before;
      logic [31:0] count_aborted;
      logic [31:0] count_after;
      logic [3:0] states [16];
      int entry;
      int way;
      int second_entry;
      int source;
      update = partial_update($sformatf("U of X, %s", round), stripe,
                              overwrite ? symbol_mask(0, 0) | symbol_mask(2, 2) : symbol_mask(0, 0) | symbol_mask(1, 1) | symbol_mask(2, 2));
      update.expect_error = 1;
      update.forbid_egress = 1;
      update.send_deltas = 0;
      csr_expect(REG_CONFIG, 32'h7, 32'd5, $sformatf("%s: CONFIG.DATA_DRIVES", round));
      read_count(count_before);

      // first burst opens entry
      if (!overwrite) csr_write(REG_INJECT, 32'h1);
      host_queue.push_back(new_host_burst(update, 0, 0, 0));
      wait_host_idle(2000);
      cycles(20);
      open_entry_of(stripe, entry, way, $sformatf("%s: U's first burst (d0,r0)", round));

      // first failure of U
      if (overwrite) begin
        host_queue.push_back(new_host_burst(update, 0, 0, 0));
        expect_error(SOURCE_OVERWRITE, stripe, error_info);
      end else begin
        host_queue.push_back(new_host_burst(update, 1, 1, 0));
        expect_error(SOURCE_TAG_PARITY, stripe, error_info);
      end
      expect_log_entry(error_info, entry, way, $sformatf("%s: U's first failure", round));
      if (error_info[27:20] != stripe[7:0])
        fail($sformatf("%s: ERR_INFO 0x%08x gives SET 0x%02x for U's first failure, expected 0x%02x", round, error_info,
                       error_info[27:20], stripe[7:0]));
      wait_host_idle(2000);
      cycles(20);
      expect_entry_state(entry, ENTRY_ERROR, $sformatf("%s: entry %0d after U's first failure", round, entry));
      read_count(count_after);
      if (count_after != count_before + 1)
        fail($sformatf("%s: ERR_COUNT %0d -> %0d after U's first failure, expected one error", round, count_before, count_after));

      // abort and flip of entry
      if (abort_first) begin
        csr_write(REG_ABORT, abort_command(error_info) | 32'h1_0000);
        cycles(400);
        csr_expect(REG_IRQ_STATUS, 32'h2, 32'h0, $sformatf("%s: IRQ_STATUS.ABORT_DONE 400 cycles after the ABORT of entry %0d, U not closed",
                                                             round, entry));
        expect_entry_state(entry, ENTRY_ERROR, $sformatf("%s: entry %0d with its ABORT waiting", round, entry));
        csr_write(REG_INJECT, 32'h2 | (32'(entry) << 4) | (32'(flipped_bit) << 8));
      end else begin
        csr_write(REG_INJECT, 32'h2 | (32'(entry) << 4) | (32'(flipped_bit) << 8));
        cycles(50);
        csr_write(REG_ABORT, abort_command(error_info) | 32'h1_0000);
      end
      abort_wait(200, $sformatf("%s: abort of entry %0d flipped on bit %0d before hi_close", round, entry, flipped_bit));
      expect_entry_state(entry, ENTRY_FREE, $sformatf("%s: entry %0d after ABORT_DONE", round, entry));
      read_count(count_aborted);
      info($sformatf("%s: ERR_COUNT %0d -> %0d after the flip of bit %0d of entry %0d and its abort", round, count_before, count_aborted,
                     flipped_bit, entry));
      // the flip is a further error of an update in ERROR, counted also when the waiting abort frees the entry at once
      if (count_aborted != count_before + 2)
        fail($sformatf("%s: ERR_COUNT %0d -> %0d after the flip and the abort, expected U's failure and the flip", round, count_before,
                       count_aborted));
      csr_write(REG_IRQ_STATUS, 32'h3);
      csr_expect(REG_IRQ_STATUS, 32'h3, 32'h0, $sformatf("%s: IRQ_STATUS after clearing ERROR and ABORT_DONE", round));

      // word of X after abort
      lookup(stripe, result);
      if (overwrite && (!result[30] || result[29:28] != way || result[27:25] != 3'b000))
        fail($sformatf("%s: LOOKUP of 0x%08x gives 0x%08x after ABORT_DONE, expected HIT, WAY %0d, STATE 3'b000", round, stripe,
                       result, way));
      if (!overwrite && (!result[30] || result[29:28] != way || result[27:25] != TAG_OPEN || result[24:21] != entry))
        fail($sformatf("%s: LOOKUP of 0x%08x gives 0x%08x after ABORT_DONE, expected the word with bad parity as it was: HIT, WAY %0d, OPEN, SLOT %0d",
                       round, stripe, result, way, entry));

      // closing burst of U
      closing = new_host_burst(update, 2, 2, 0);
      closing.close = 1;
      host_queue.push_back(closing);
      wait_closed(update, 2000);
      cycles(40);
      source = overwrite ? SOURCE_SLOT_MISMATCH : SOURCE_TAG_PARITY;
      csr_read(REG_IRQ_STATUS, status);
      if (!status[0]) begin
        read_count(count_after);
        entry_states(states);
        fail($sformatf("%s: U's closing burst (d2,r2) logged no error 40 cycles after its hi_close (ERR_COUNT %0d -> %0d, ENTRY_STATE0 0x%08x), expected source %0d",
                       round, count_aborted, count_after, {states[7], states[6], states[5], states[4], states[3], states[2], states[1],
                       states[0]}, source));
      end
      expect_error(source, stripe, error_info);
      find_entry(ENTRY_ERROR, second_entry);
      expect_log_entry(error_info, second_entry, way, $sformatf("%s: U's closing burst", round));
      if (error_info[27:20] != stripe[7:0])
        fail($sformatf("%s: ERR_INFO 0x%08x gives SET 0x%02x for U's closing burst, expected 0x%02x", round, error_info,
                       error_info[27:20], stripe[7:0]));
      read_count(count_after);
      if (count_after != count_aborted + 1)
        fail($sformatf("%s: ERR_COUNT %0d -> %0d after U's closing burst, expected one error", round, count_aborted, count_after));

      // abort of new record
      csr_write(REG_ABORT, abort_command(error_info) | 32'h1_0000);
      abort_wait(200, $sformatf("%s: abort of entry %0d of U's closing burst", round, second_entry));
      csr_write(REG_IRQ_STATUS, 32'h3);
      csr_expect(REG_IRQ_STATUS, 32'h3, 32'h0, $sformatf("%s: IRQ_STATUS after the abort of U's closing burst", round));
      expect_all_free($sformatf("%s: after the abort of U's closing burst", round));
      expect_lookup(stripe, 0, $sformatf("%s: X after the abort of U's closing burst", round));

      // reissue of U
      retire(update);
      reissue_checked(update, $sformatf("U reissue, %s", round), count_after, $sformatf("%s: U's reissue", round));
    endtask

    task recovery_abort_entry_in_error_before_close();
      case_begin("recovery_abort_entry_in_error_before_close");
      wait_idle_status(100);
      abort_before_close_round(fresh_stripe(68, 8'h37), 0, 32, 1, "abort then parity bit");
      wait_idle_status(100);
      abort_before_close_round(fresh_stripe(69, 8'h38), 0, 3, 1, "abort then stripe bit 3");
      wait_idle_status(100);
      abort_before_close_round(fresh_stripe(70, 8'h39), 0, 32, 0, "parity bit then abort");
      wait_idle_status(100);
      abort_before_close_round(fresh_stripe(71, 8'h3a), 0, 3, 0, "stripe bit 3 then abort");
      wait_idle_status(100);
      abort_before_close_round(fresh_stripe(72, 8'h3b), 1, 32, 1, "overwrite, abort then parity bit");
      case_end();
    endtask

    task test_recovery();
      update_state first;
      update_state second;
      host_list bursts;
      bit [31:0] stripe;
      bit [31:0] other;
      logic [31:0] error_info;
      logic [31:0] result;
      logic [31:0] count_before;
      longint distance;
      bit window;
      int entry;
      int way;
      int open_entry;
      int open_way;
      power_on();

      // sweep: B's first beat from 7 cycles before to 5 cycles after A's last egress beat, with distance -1 in the middle
      case_begin("recovery_update_opens_at_last_egress_beat");
      window = 0;
      for (int offset = 0; offset <= 12; offset++) begin
        recovery_last_egress_round(offset, fresh_stripe(40, 8'h80 + offset), distance);
        info($sformatf("offset %0d: B's first beat %0d cycles from A's last egress beat", offset, distance));
        if (distance == -1) window = 1;
      end
      if (!window) fail("no round put B's first beat one cycle before A's last egress beat");
      case_end();

      case_begin("recovery_waiting_burst_after_abort_tag_parity");
      recovery_waiting_burst_round(0, fresh_stripe(41, 8'ha0));
      case_end();

      case_begin("recovery_waiting_burst_after_abort_overwrite");
      recovery_waiting_burst_round(1, fresh_stripe(42, 8'ha1));
      case_end();

      // A (d0,r0) closed, deltas not read; U (d1,r1) (d1,r2) of the same stripe open
      case_begin("recovery_abort_keeps_way_of_open_update");
      stripe = fresh_stripe(43, 8'ha2);
      first = partial_update("A (d0,r0)", stripe, symbol_mask(0, 0));
      first.expect_error = 1;
      first.forbid_egress = 1;
      first.send_deltas = 0;
      push_bursts(plan_bursts(first, PLAN_SINGLE));
      wait_closed(first, 2000);
      cycles(20);
      find_entry(ENTRY_CLOSED, entry);
      second = partial_update("U (d1,r1) (d1,r2)", stripe, symbol_mask(1, 1) | symbol_mask(2, 1));
      bursts = plan_bursts(second, PLAN_SINGLE);
      host_queue.push_back(bursts[0]);
      wait_host_idle(2000);
      cycles(20);
      open_entry_of(stripe, open_entry, open_way, "U before the parity flip of A");
      read_count(count_before);
      csr_write(REG_INJECT, 32'h2 | (32'(entry) << 4) | (32'd32 << 8));
      expect_error(SOURCE_ENTRY_PARITY, stripe, error_info);
      expect_log_entry(error_info, entry, open_way, "parity flip of A");
      abort_from_log(error_info, 200);
      retire(first);
      expect_entry_state(entry, ENTRY_FREE, "A after abort");
      finish_after_abort(first, "A", second, "U", open_entry, bursts[1], count_before);
      check_consistent(stripe, 5, "A and U");
      expect_no_error("reissue of A");
      case_end();

      // U of X closed, deltas not read; O of Y open, Y[7:0] = X[7:0] ^ 8, both in way 0 of fresh sets
      case_begin("recovery_abort_with_flipped_set_bit");
      stripe = fresh_stripe(44, 8'ha3);
      other = fresh_stripe(45, 8'ha3 ^ 8'h08);
      first = partial_update("U (d0,r0) (d1,r1)", stripe, symbol_mask(0, 0) | symbol_mask(1, 1));
      first.expect_error = 1;
      first.forbid_egress = 1;
      first.send_deltas = 0;
      push_bursts(plan_bursts(first, PLAN_SINGLE));
      wait_closed(first, 2000);
      cycles(20);
      lookup(stripe, result);
      entry = result[24:21];
      way = result[29:28];
      expect_entry_state(entry, ENTRY_CLOSED, "U after hi_close");
      second = partial_update("O (d2,r2) (d2,r3)", other, symbol_mask(2, 2) | symbol_mask(3, 2));
      bursts = plan_bursts(second, PLAN_SINGLE);
      host_queue.push_back(bursts[0]);
      wait_host_idle(2000);
      cycles(20);
      open_entry_of(other, open_entry, open_way, "O before the parity flip of U");
      if (open_way != way) fail($sformatf("O in way %0d and U in way %0d of fresh sets", open_way, way));
      read_count(count_before);
      csr_write(REG_INJECT, 32'h2 | (32'(entry) << 4) | (32'd3 << 8));
      expect_error(SOURCE_ENTRY_PARITY, stripe ^ 32'h8, error_info);
      if (!error_info[6] || error_info[3:0] != entry) fail($sformatf("ERR_INFO 0x%08x does not name entry %0d", error_info, entry));
      info($sformatf("set bit flip of U: ERR_INFO 0x%08x", error_info));
      abort_from_log(error_info, 200);
      retire(first);
      expect_entry_state(entry, ENTRY_FREE, "U after abort");
      // the tag of X after this abort is not checked: the set in the log came from the corrupt entry
      finish_after_abort(first, "U", second, "O", open_entry, bursts[1], count_before);
      check_consistent(stripe, 5, "U");
      check_consistent(other, 5, "O");
      expect_no_error("reissue of U");
      case_end();
      recovery_abort_invalidates_every_way();
      recovery_set_flip_open_update();
      recovery_set_flip_closed_update();
      recovery_abort_sweep_time();
      recovery_waiting_host_header_flip();
      recovery_waiting_delta_header_flip();
      recovery_waiting_header_flip_match();
      recovery_flip_onto_open_update();
      recovery_flip_onto_closed_update_deltas();
      recovery_flip_header_offsets();
      recovery_flip_entry_in_error();
      recovery_abort_entry_in_error_before_close();
      final_checks(1);
    endtask

    // the next failed update in the log after a clear: entry, stripe and set
    task expect_reported(int entry, logic [31:0] stripe, string what, output logic [31:0] error_info);
      logic [31:0] status;
      logic [31:0] logged_stripe;
      logic [31:0] count;
      int polls;
      error_info = '0;
      polls = 0;
      status = '0;
      while (!status[0] && polls < 40) begin
        csr_read(REG_IRQ_STATUS, status);
        polls++;
      end
      if (!status[0]) begin
        read_count(count);
        fail($sformatf("%s: no error in the log after the clear (ERR_COUNT %0d), entry %0d of stripe 0x%08x failed and was not reported",
                       what, count, entry, stripe));
        return;
      end
      csr_read(REG_ERR_INFO, error_info);
      csr_read(REG_ERR_STRIPE, logged_stripe);
      if (!error_info[31] || !error_info[6] || error_info[3:0] != entry || error_info[27:20] != stripe[7:0] || logged_stripe != stripe)
        fail($sformatf("%s: ERR_INFO 0x%08x ERR_STRIPE 0x%08x, expected entry %0d, SET 0x%02x and stripe 0x%08x", what, error_info,
                       logged_stripe, entry, stripe[7:0], stripe));
    endtask

    // abort as the log gives it, then clear ERROR and ABORT_DONE; the log may at once hold the next failed update
    task abort_and_clear(logic [31:0] error_info, string what);
      csr_write(REG_ABORT, abort_command(error_info));
      abort_wait(200, what);
      csr_write(REG_IRQ_STATUS, 32'h3);
      csr_expect(REG_IRQ_STATUS, 32'h2, 32'h0, $sformatf("%s: IRQ_STATUS.ABORT_DONE after clearing", what));
    endtask

    // updates left open by their first bursts, each in its own entry
    task open_failing_updates(input int number, input string what, input int first_tag, input int first_set,
                              ref update_state updates [$], ref host_list rests [$], ref int entries [$], ref int ways [$]);
      update_state update;
      host_list rest;
      int entry;
      int way;
      for (int index = 0; index < number; index++) begin
        update = partial_update($sformatf("%s update %0d", what, index), fresh_stripe(first_tag + index, first_set + index),
                                symbol_mask(0, 0) | symbol_mask(1, 1));
        update.expect_error = 1;
        update.forbid_egress = 1;
        update.send_deltas = 0;
        open_first_burst(update, rest);
        updates.push_back(update);
        rests.push_back(rest);
      end
      wait_host_idle(2000);
      cycles(20);
      foreach (updates[index]) begin
        open_entry_of(updates[index].stripe, entry, way, $sformatf("%s update %0d", what, index));
        entries.push_back(entry);
        ways.push_back(way);
      end
    endtask

    // a flipped entry takes no later burst: each update's closing burst opens a free entry and fails there with
    // SLOT_MISMATCH, since the stripe's tag word names the flipped entry. closing_entries: those entries, lowest first,
    // which follows the order of the closing bursts
    task close_failing_updates(input host_list rests [$], input int entries [$], input logic [31:0] count_before, input string what,
                               input string flips, ref int closing_entries [$]);
      logic [31:0] count_after;
      logic [3:0] states [16];
      bit flipped;
      foreach (rests[index]) push_bursts(rests[index]);
      wait_host_idle(2000);
      cycles(40);
      read_count(count_after);
      if (count_after != count_before + 2 * entries.size())
        fail($sformatf("ERR_COUNT %0d -> %0d for %s and SLOT_MISMATCH of each closing burst", count_before, count_after, flips));
      foreach (entries[index]) expect_entry_state(entries[index], ENTRY_ERROR, $sformatf("%s update %0d after hi_close", what, index));
      entry_states(states);
      closing_entries.delete();
      foreach (states[index]) begin
        flipped = 0;
        foreach (entries[position]) if (entries[position] == index) flipped = 1;
        if (!flipped && states[index] == ENTRY_ERROR) closing_entries.push_back(index);
      end
      if (closing_entries.size() != entries.size())
        fail($sformatf("%s: %0d entries in ERROR besides the flipped ones, expected one for each closing burst (%0d)", what,
                       closing_entries.size(), entries.size()));
    endtask

    // aborted updates sent again, with no further error; errors: ERR_COUNT rise since count_before
    task reissue_updates(update_state updates [$], logic [31:0] count_before, int errors, string what);
      update_state retry;
      logic [31:0] count_after;
      wait_idle_status(100);
      foreach (updates[index]) begin
        retire(updates[index]);
        retry = partial_update($sformatf("%s reissue %0d", what, index), updates[index].stripe, updates[index].mask);
        copy_data(retry, updates[index]);
        push_bursts(plan_bursts(retry, PLAN_DRIVE_MAJOR));
      end
      wait_quiet(4000);
      read_count(count_after);
      if (count_after != count_before + errors)
        fail($sformatf("ERR_COUNT %0d -> %0d after the reissues, expected up by %0d", count_before, count_after, errors));
      expect_no_error($sformatf("%s reissues", what));
    endtask

    // two entries fail before firmware reads the log; each failed update is reported in turn
    task errors_two_flips_reported();
      update_state updates [$];
      host_list rests [$];
      logic [31:0] error_info;
      logic [31:0] count_before;
      int entries [$];
      int ways [$];
      int closing_entries [$];
      case_begin("errors_two_entry_flips_reported");
      open_failing_updates(2, "two flips", 24, 8'h81, updates, rests, entries, ways);
      read_count(count_before);
      foreach (entries[index]) csr_write(REG_INJECT, 32'h2 | (32'(entries[index]) << 4) | (32'd32 << 8));
      expect_error(SOURCE_ENTRY_PARITY, updates[0].stripe, error_info);
      expect_log_entry(error_info, entries[0], ways[0], "first flip");
      close_failing_updates(rests, entries, count_before, "two flips", "two parity flips", closing_entries);
      abort_and_clear(error_info, "first flip");
      expect_reported(entries[1], updates[1].stripe, "second flip", error_info);
      expect_log_entry(error_info, entries[1], ways[1], "second flip");
      abort_and_clear(error_info, "second flip");
      // then the closing bursts' entries, lowest first
      foreach (closing_entries[index]) begin
        expect_reported(closing_entries[index], updates[index].stripe, $sformatf("closing burst %0d", index), error_info);
        if (error_info[11:8] != SOURCE_SLOT_MISMATCH)
          fail($sformatf("closing burst %0d: ERR_INFO 0x%08x gives source %0d, expected %0d", index, error_info, error_info[11:8],
                         SOURCE_SLOT_MISMATCH));
        expect_log_entry(error_info, closing_entries[index], ways[index], $sformatf("closing burst %0d", index));
        abort_and_clear(error_info, $sformatf("closing burst %0d", index));
      end
      cycles(20);
      expect_no_error("both flips recovered");
      foreach (entries[index]) expect_entry_state(entries[index], ENTRY_FREE, $sformatf("two flips update %0d after abort", index));
      foreach (closing_entries[index])
        expect_entry_state(closing_entries[index], ENTRY_FREE, $sformatf("two flips closing burst %0d after abort", index));
      reissue_updates(updates, count_before, 4, "two flips");
      case_end();
    endtask

    // a stripe bit flip splits an update over two entries; the second entry's failure is reported too
    task errors_split_update_reported();
      update_state update;
      update_state retry;
      host_list bursts;
      logic [3:0] states [16];
      logic [31:0] error_info;
      logic [31:0] count_before;
      logic [31:0] count_after;
      bit [31:0] stripe;
      int first_entry;
      int second_entry;
      int way;
      case_begin("errors_stripe_flip_split_update_reported");
      stripe = fresh_stripe(26, 8'h83);
      update = partial_update("split update", stripe, symbol_mask(0, 0) | symbol_mask(1, 1) | symbol_mask(2, 2));
      update.expect_error = 1;
      update.forbid_egress = 1;
      update.send_deltas = 0;
      bursts = plan_bursts(update, PLAN_WHOLE_DRIVES);
      host_queue.push_back(bursts[0]);
      wait_host_idle(2000);
      cycles(20);
      open_entry_of(stripe, first_entry, way, "split update");
      read_count(count_before);
      csr_write(REG_INJECT, 32'h2 | (32'(first_entry) << 4) | (32'd28 << 8));
      expect_error(SOURCE_ENTRY_PARITY, stripe ^ 32'h1000_0000, error_info);
      expect_log_entry(error_info, first_entry, way, "split update flip");
      // the later bursts no longer match the entry, open a second one and fail there
      host_queue.push_back(bursts[1]);
      host_queue.push_back(bursts[2]);
      wait_host_idle(2000);
      cycles(40);
      read_count(count_after);
      if (count_after != count_before + 2)
        fail($sformatf("ERR_COUNT %0d -> %0d for the flip and the failure of the second entry", count_before, count_after));
      entry_states(states);
      second_entry = -1;
      for (int index = 0; index < 16; index++)
        if (index != first_entry && states[index] == ENTRY_ERROR) second_entry = index;
      if (second_entry < 0) begin
        fail("split update: no second entry in ERROR after the later bursts");
        return;
      end
      abort_and_clear(error_info, "split update flip");
      expect_reported(second_entry, stripe, "split update second entry", error_info);
      abort_and_clear(error_info, "split update second entry");
      cycles(20);
      expect_no_error("split update recovered");
      expect_entry_state(first_entry, ENTRY_FREE, "split update first entry after abort");
      expect_entry_state(second_entry, ENTRY_FREE, "split update second entry after abort");
      wait_idle_status(100);
      expect_lookup(stripe, 0, "split update after the aborts");
      retire(update);
      retry = partial_update("split update reissue", stripe, update.mask);
      copy_data(retry, update);
      push_bursts(plan_bursts(retry, PLAN_DRIVE_MAJOR));
      wait_quiet(4000);
      expect_no_error("split update reissue");
      case_end();
    endtask

    // bursts of an aborted update that wait on egress leave with its tags after ABORT_DONE; its eg_end burst frees
    // no entry, so the next update in the entry stays in FLUSH, and only that update is counted
    task errors_aborted_end_burst_next_update();
      update_state aborted;
      update_state next;
      host_list bursts;
      logic [31:0] error_info;
      logic [31:0] value;
      logic [31:0] count_before;
      logic [31:0] count_after;
      logic [31:0] updates_before;
      logic [31:0] taken_stripe [$];
      logic [2:0] taken_drive [$];
      logic [1:0] taken_row [$];
      bit taken_end [$];
      int entry;
      int next_entry;
      int next_way;
      int count;
      case_begin("errors_aborted_end_burst_next_update");
      csr_read(REG_CNT_UPDATES, updates_before);
      read_count(count_before);
      egress_block = 1;
      aborted = partial_update("aborted with queued rows", fresh_stripe(27, 8'h84), symbol_mask(0, 0));
      push_bursts(plan_bursts(aborted, PLAN_SINGLE));
      wait_inputs(aborted, 4000);
      cycles(40);
      if (!vif.eg_valid || vif.eg_stripe != aborted.stripe)
        fail("no egress beat of the update waits with eg_ready low after the update's deltas");
      find_entry(ENTRY_FLUSH, entry);
      csr_write(REG_INJECT, 32'h2 | (32'(entry) << 4) | (32'd32 << 8));
      expect_error(SOURCE_ENTRY_PARITY, aborted.stripe, error_info);
      // the abort takes effect with the update's two bursts still waiting on egress
      csr_write(REG_ABORT, abort_command(error_info));
      abort_wait(200, "abort of the update with queued rows");
      csr_write(REG_IRQ_STATUS, 32'h3);
      csr_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after the abort");
      expect_entry_state(entry, ENTRY_FREE, "aborted update");
      if (!vif.eg_valid || vif.eg_stripe != aborted.stripe) fail("egress beat of the aborted update withdrawn after ABORT_DONE");
      next = full_update("next update in the freed entry", fresh_stripe(28, 8'h85), 5);
      bursts = plan_bursts(next, PLAN_DRIVE_MAJOR);
      host_queue.push_back(bursts[0]);
      wait_host_idle(2000);
      cycles(20);
      // the lowest free entry is granted, so the next update takes the aborted one's
      open_entry_of(next.stripe, next_entry, next_way, "next update");
      if (next_entry != entry) fail($sformatf("next update opened in entry %0d, not in the freed entry %0d", next_entry, entry));
      for (int index = 1; index < bursts.size(); index++) host_queue.push_back(bursts[index]);
      wait_closed(next, 2000);
      cycles(40);
      expect_entry_state(entry, ENTRY_FLUSH, "next update with eg_ready low");
      // eight beats: the aborted update's P row 0 and Q row 0, the second with eg_end
      egress_take_limit = 8;
      egress_block = 0;
      count = 0;
      while (taken_end.size() < 2 && count < 200) begin
        @(negedge vif.core_clk);
        #0.02;
        if (vif.eg_valid && vif.eg_ready && vif.eg_last) begin
          taken_stripe.push_back(vif.eg_stripe);
          taken_drive.push_back(vif.eg_drive);
          taken_row.push_back(vif.eg_row);
          taken_end.push_back(vif.eg_end);
        end
        count++;
      end
      if (taken_end.size() < 2) fail($sformatf("%0d bursts left egress in 200 cycles after eg_ready rose, expected the aborted update's two",
                                              taken_end.size()));
      foreach (taken_end[index])
        if (taken_stripe[index] != aborted.stripe || taken_row[index] != 0 || taken_end[index] != (index == 1))
          fail($sformatf("egress burst %0d after ABORT_DONE: stripe 0x%08x drive %0d row %0d eg_end %0d, expected row 0 of 0x%08x, eg_end on the second",
                         index, taken_stripe[index], taken_drive[index], taken_row[index], taken_end[index], aborted.stripe));
      if (taken_end.size() == 2 && !({taken_drive[0], taken_drive[1]} == {3'(DRIVE_P), 3'(DRIVE_Q)} || {taken_drive[0], taken_drive[1]} == {3'(DRIVE_Q), 3'(DRIVE_P)}))
        fail($sformatf("egress bursts after ABORT_DONE on drives %0d and %0d, expected the P row and the Q row", taken_drive[0], taken_drive[1]));
      cycles(40);
      expect_entry_state(entry, ENTRY_FLUSH, "next update after the aborted update's eg_end burst");
      csr_read(REG_CNT_UPDATES, value);
      if (value != updates_before) fail($sformatf("CNT_UPDATES %0d -> %0d after the aborted update's eg_end burst", updates_before, value));
      // the model counts the aborted update as finished at its eg_end burst
      if (aborted.finished) model.updates_finished--;
      else retire(aborted);
      egress_take_limit = -1;
      wait_finished(next, 2000);
      wait_quiet(4000);
      expect_entry_state(entry, ENTRY_FREE, "next update after its eg_end burst");
      csr_read(REG_CNT_UPDATES, value);
      if (value != updates_before + 1) fail($sformatf("CNT_UPDATES %0d -> %0d, expected the next update only", updates_before, value));
      read_count(count_after);
      if (count_after != count_before + 1) fail($sformatf("ERR_COUNT %0d -> %0d for one parity flip", count_before, count_after));
      expect_no_error("next update in the freed entry");
      case_end();
    endtask

    // closed, no read issued, entry parity flipped, so its abort acts at once
    task closed_update_flipped(input string name, input bit [31:0] stripe, output update_state update, output int entry,
                               output logic [31:0] error_info);
      update = partial_update(name, stripe, symbol_mask(0, 0) | symbol_mask(1, 1));
      update.expect_error = 1;
      update.forbid_egress = 1;
      update.send_deltas = 0;
      push_bursts(plan_bursts(update, PLAN_WHOLE_DRIVES));
      wait_closed(update, 2000);
      cycles(4);
      find_entry(ENTRY_CLOSED, entry);
      csr_write(REG_INJECT, 32'h2 | (32'(entry) << 4) | (32'd32 << 8));
      expect_error(SOURCE_ENTRY_PARITY, update.stripe, error_info);
      csr_write(REG_IRQ_STATUS, 32'h1);
    endtask

    // from just after a drive point, the closing burst (hi_close on its fourth beat) is offered
    // offset + 7 core cycles later and the ABORT write 8 core cycles later
    task close_then_abort(host_burst closing, int offset, logic [31:0] command);
      int status;
      axi_step();
      #1;
      closing.gap_before = offset + 6;
      host_queue.push_back(closing);
      for (int step = 0; step < 3; step++) axi_step();
      axi_write(REG_ABORT, command, 4'hf, 0, 0, 0, status);
      if (status != 0) fail(axi_error_text);
      wait_host_idle(2000);
      cycles(20);
    endtask

    // the two aborts take effect one after the other, each with its tag sweep, so their ABORT_DONE events are at least
    // 256 core cycles apart: ABORT_DONE is cleared when seen and must be seen twice, with irq high each time
    int abort_done_seen;

    task abort_done_twice(string what);
      logic [31:0] value;
      abort_done_seen = 0;
      for (int polls = 0; polls < 400 && abort_done_seen < 2; polls++) begin
        csr_read(REG_IRQ_STATUS, value);
        if (value[1]) begin
          if (!vif.irq) fail($sformatf("%s: irq low with ABORT_DONE set and enabled (IRQ_STATUS 0x%08x)", what, value));
          csr_write(REG_IRQ_STATUS, 32'h2);
          abort_done_seen++;
        end
      end
      if (abort_done_seen != 2)
        fail($sformatf("%s: ABORT_DONE seen %0d times in 400 reads of IRQ_STATUS, expected once for each of the two aborts", what,
                       abort_done_seen));
    endtask

    // two aborts that would take effect on adjacent core cycles; each sets ABORT_DONE
    task errors_abort_done_adjacent_frees();
      update_state first;
      update_state second;
      update_state retry;
      host_list bursts;
      logic [31:0] first_info;
      logic [31:0] second_info;
      logic [31:0] value;
      int first_entry;
      case_begin("errors_abort_done_adjacent_frees");
      csr_write(REG_IRQ_ENABLE, 32'h2);
      for (int offset = -6; offset <= 6; offset++) begin
        closed_update_flipped($sformatf("adjacent frees offset %0d, first", offset), fresh_stripe(29, 8'h90 + offset), first, first_entry,
                              first_info);
        // second update: tag parity on its second burst, its closing burst held back
        second = partial_update($sformatf("adjacent frees offset %0d, second", offset), fresh_stripe(30, 8'ha0 + offset),
                                symbol_mask(0, 0) | symbol_mask(1, 1) | symbol_mask(3, 2));
        second.expect_error = 1;
        second.forbid_egress = 1;
        second.send_deltas = 0;
        bursts = plan_bursts(second, PLAN_WHOLE_DRIVES);
        csr_write(REG_INJECT, 32'h1);
        host_queue.push_back(bursts[0]);
        host_queue.push_back(bursts[1]);
        expect_error(SOURCE_TAG_PARITY, second.stripe, second_info);
        wait_host_idle(2000);
        csr_write(REG_ABORT, abort_command(second_info));
        csr_write(REG_IRQ_STATUS, 32'h3);
        csr_expect(REG_IRQ_STATUS, 32'h3, 32'h0, $sformatf("offset %0d: IRQ_STATUS with the second abort waiting for hi_close", offset));
        // sweep -6 to +6
        close_then_abort(bursts[2], offset, abort_command(first_info));
        abort_done_twice($sformatf("offset %0d", offset));
        expect_entry_state(first_entry, ENTRY_FREE, $sformatf("offset %0d: first update after its abort", offset));
        expect_entry_state(second_info[3:0], ENTRY_FREE, $sformatf("offset %0d: second update after its abort", offset));
        csr_write(REG_IRQ_STATUS, 32'h3);
        csr_expect(REG_IRQ_STATUS, 32'h3, 32'h0, $sformatf("offset %0d: IRQ_STATUS after clearing", offset));
        retire(first);
        retire(second);
        // both reissued; the second update's word with the parity error is cleared only by its own checked invalidation
        retry = partial_update($sformatf("adjacent frees offset %0d, first reissue", offset), first.stripe, first.mask);
        copy_data(retry, first);
        push_bursts(plan_bursts(retry, PLAN_SINGLE));
        retry = partial_update($sformatf("adjacent frees offset %0d, second reissue", offset), second.stripe, second.mask);
        copy_data(retry, second);
        push_bursts(plan_bursts(retry, PLAN_SINGLE));
        wait_quiet(4000);
        expect_no_error($sformatf("offset %0d: reissues after both aborts", offset));
      end
      csr_write(REG_IRQ_ENABLE, 32'h0);
      wait_idle_status(100);
      case_end();
    endtask

    // two aborts without INVALIDATE that would free their entries on consecutive core cycles; each sets ABORT_DONE
    task errors_abort_done_consecutive_frees();
      update_state first;
      update_state second;
      host_list bursts;
      logic [31:0] first_info;
      logic [31:0] second_info;
      logic [31:0] value;
      int first_entry;
      int second_entry;
      case_begin("errors_abort_done_consecutive_frees");
      csr_write(REG_IRQ_ENABLE, 32'h2);
      for (int offset = -6; offset <= 6; offset++) begin
        closed_update_flipped($sformatf("consecutive frees offset %0d, first", offset), fresh_stripe(31, 8'hc0 + offset), first,
                              first_entry, first_info);
        // second update: its second burst writes drive 1 row 1 again, its closing burst held back
        second = partial_update($sformatf("consecutive frees offset %0d, second", offset), fresh_stripe(32, 8'hd0 + offset),
                                symbol_mask(0, 1) | symbol_mask(1, 1) | symbol_mask(3, 2));
        second.expect_error = 1;
        second.forbid_egress = 1;
        second.send_deltas = 0;
        bursts.delete();
        bursts.push_back(new_host_burst(second, 1, 0, 1));
        bursts.push_back(new_host_burst(second, 1, 1, 0));
        bursts.push_back(new_host_burst(second, 2, 3, 0));
        bursts[2].close = 1;
        host_queue.push_back(bursts[0]);
        host_queue.push_back(bursts[1]);
        expect_error(SOURCE_OVERWRITE, second.stripe, second_info);
        wait_host_idle(2000);
        second_entry = second_info[3:0];
        csr_write(REG_ABORT, abort_command(second_info) & ~32'h1_0000);
        csr_write(REG_IRQ_STATUS, 32'h3);
        csr_expect(REG_IRQ_STATUS, 32'h3, 32'h0, $sformatf("offset %0d: IRQ_STATUS with the second abort waiting for hi_close", offset));
        if (vif.irq) fail($sformatf("offset %0d: irq high before either abort took effect", offset));
        // sweep -6 to +6
        close_then_abort(bursts[2], offset, abort_command(first_info) & ~32'h1_0000);
        abort_done_twice($sformatf("offset %0d, without INVALIDATE", offset));
        expect_entry_state(first_entry, ENTRY_FREE, $sformatf("offset %0d: first update after its abort", offset));
        expect_entry_state(second_entry, ENTRY_FREE, $sformatf("offset %0d: second update after its abort", offset));
        csr_write(REG_IRQ_STATUS, 32'h3);
        csr_expect(REG_IRQ_STATUS, 32'h3, 32'h0, $sformatf("offset %0d: IRQ_STATUS after clearing", offset));
        cycles(4);
        if (vif.irq) fail($sformatf("offset %0d: irq high after ABORT_DONE was cleared", offset));
        retire(first);
        retire(second);
      end
      csr_write(REG_IRQ_ENABLE, 32'h0);
      wait_idle_status(100);
      case_end();
    endtask

    // three entries fail at once; a clear without an abort moves the log on, and each failure is reported once
    task errors_clear_without_abort_reported();
      update_state updates [$];
      host_list rests [$];
      logic [31:0] infos [$];
      logic [31:0] error_info;
      logic [31:0] count_before;
      logic [31:0] count_after;
      int entries [$];
      int ways [$];
      int closing_entries [$];
      int record_entries [$];
      int record_updates [$];
      int record_sources [$];
      int swap;
      case_begin("errors_clear_without_abort_reported");
      open_failing_updates(3, "clear without abort", 33, 8'he1, updates, rests, entries, ways);
      if (!(entries[0] < entries[1] && entries[1] < entries[2]))
        fail($sformatf("updates opened in entries %0d, %0d, %0d, expected rising entries", entries[0], entries[1], entries[2]));
      read_count(count_before);
      foreach (entries[index]) csr_write(REG_INJECT, 32'h2 | (32'(entries[index]) << 4) | (32'd32 << 8));
      close_failing_updates(rests, entries, count_before, "clear without abort", "three parity flips", closing_entries);
      // six failed entries: the three flipped ones (ENTRY_PARITY) and the three of the closing bursts (SLOT_MISMATCH)
      foreach (entries[index]) begin
        record_entries.push_back(entries[index]);
        record_updates.push_back(index);
        record_sources.push_back(SOURCE_ENTRY_PARITY);
      end
      foreach (closing_entries[index]) begin
        record_entries.push_back(closing_entries[index]);
        record_updates.push_back(index);
        record_sources.push_back(SOURCE_SLOT_MISMATCH);
      end
      for (int pass = 0; pass < record_entries.size(); pass++)
        for (int index = 0; index + 1 < record_entries.size(); index++)
          if (record_entries[index] > record_entries[index + 1]) begin
            swap = record_entries[index];
            record_entries[index] = record_entries[index + 1];
            record_entries[index + 1] = swap;
            swap = record_updates[index];
            record_updates[index] = record_updates[index + 1];
            record_updates[index + 1] = swap;
            swap = record_sources[index];
            record_sources[index] = record_sources[index + 1];
            record_sources[index + 1] = swap;
          end
      // the lowest entry is logged first; each clear without an abort gives the next, and none is given twice
      expect_error(record_sources[0], updates[record_updates[0]].stripe, error_info);
      expect_log_entry(error_info, record_entries[0], ways[record_updates[0]], "first failed entry");
      infos.push_back(error_info);
      for (int index = 1; index < record_entries.size(); index++) begin
        csr_write(REG_IRQ_STATUS, 32'h1);
        expect_reported(record_entries[index], updates[record_updates[index]].stripe, $sformatf("after clear %0d without an abort", index),
                        error_info);
        expect_log_entry(error_info, record_entries[index], ways[record_updates[index]],
                         $sformatf("after clear %0d without an abort", index));
        if (error_info[11:8] != record_sources[index])
          fail($sformatf("after clear %0d without an abort: ERR_INFO 0x%08x gives source %0d, expected %0d", index, error_info,
                         error_info[11:8], record_sources[index]));
        infos.push_back(error_info);
      end
      clear_error();
      cycles(20);
      expect_no_error("after every failed entry was reported once");
      foreach (record_entries[index])
        expect_entry_state(record_entries[index], ENTRY_ERROR, $sformatf("clear without abort, entry %0d before its abort", record_entries[index]));
      foreach (infos[index]) abort_and_clear(infos[index], $sformatf("clear without abort, record %0d", index));
      cycles(20);
      expect_no_error("after the six aborts");
      foreach (record_entries[index])
        expect_entry_state(record_entries[index], ENTRY_FREE, $sformatf("clear without abort, entry %0d after abort", record_entries[index]));
      read_count(count_after);
      if (count_after != count_before + 6) fail($sformatf("ERR_COUNT %0d -> %0d after the log was read and cleared", count_before, count_after));
      reissue_updates(updates, count_before, 6, "clear without abort");
      case_end();
    endtask

    // a failed update in every lock entry; each clear without an abort gives one not yet reported, none twice
    task errors_every_entry_reported_once();
      update_state updates [$];
      update_state update;
      update_state waiting;
      update_state retry;
      logic [31:0] infos [$];
      logic [31:0] error_info;
      logic [31:0] logged_stripe;
      logic [31:0] result;
      logic [31:0] status;
      logic [31:0] count_before;
      logic [31:0] count_after;
      int entries [$];
      int positions [16];
      bit reported [16];
      int entry;
      int position;
      int polls;
      int count;
      case_begin("errors_every_entry_reported_once");
      read_count(count_before);
      waiting = null;
      // closed updates of separate sets until one finds no free entry; the number closed is N_OPEN
      for (int index = 0; index < 16 && waiting == null; index++) begin
        update = partial_update($sformatf("every entry update %0d", index), fresh_stripe(36, 8'hf0 + index), symbol_mask(0, 0));
        update.expect_error = 1;
        update.forbid_egress = 1;
        update.send_deltas = 0;
        push_bursts(plan_bursts(update, PLAN_SINGLE));
        count = 0;
        while (!update.closed && count < 300) begin
          cycles(1);
          count++;
        end
        if (update.closed) begin
          updates.push_back(update);
        end else begin
          waiting = update;
          waiting.expect_error = 0;
          waiting.forbid_egress = 0;
          waiting.send_deltas = 1;
        end
      end
      info($sformatf("N_OPEN seen at the ports: %0d", updates.size()));
      if (waiting != null && waiting.beats_accepted > 2)
        fail($sformatf("%0d beats of an update accepted with every lock entry held", waiting.beats_accepted));
      for (int index = 0; index < 16; index++) begin
        positions[index] = -1;
        reported[index] = 0;
      end
      cycles(20);
      foreach (updates[index]) begin
        lookup(updates[index].stripe, result);
        entry = result[24:21];
        if (!result[30] || positions[entry] >= 0)
          fail($sformatf("every entry update %0d: LOOKUP of 0x%08x gives 0x%08x", index, updates[index].stripe, result));
        expect_entry_state(entry, ENTRY_CLOSED, $sformatf("every entry update %0d", index));
        positions[entry] = index;
        entries.push_back(entry);
      end
      foreach (entries[index]) csr_write(REG_INJECT, 32'h2 | (32'(entries[index]) << 4) | (32'd32 << 8));
      cycles(40);
      read_count(count_after);
      if (count_after != count_before + updates.size())
        fail($sformatf("ERR_COUNT %0d -> %0d for %0d parity flips", count_before, count_after, updates.size()));
      foreach (entries[index]) expect_entry_state(entries[index], ENTRY_ERROR, $sformatf("every entry update %0d after the flip", index));
      foreach (entries[index]) begin
        if (index > 0) csr_write(REG_IRQ_STATUS, 32'h1);
        polls = 0;
        status = '0;
        while (!status[0] && polls < 40) begin
          csr_read(REG_IRQ_STATUS, status);
          polls++;
        end
        if (!status[0]) begin
          fail($sformatf("after %0d clears without an abort the log is empty, %0d of %0d failed entries reported", index, index,
                         entries.size()));
          break;
        end
        csr_read(REG_ERR_INFO, error_info);
        csr_read(REG_ERR_STRIPE, logged_stripe);
        entry = error_info[3:0];
        position = positions[entry];
        if (!error_info[31] || !error_info[6] || error_info[11:8] != SOURCE_ENTRY_PARITY || position < 0) begin
          fail($sformatf("after %0d clears without an abort: ERR_INFO 0x%08x, expected ENTRY_PARITY of a failed entry", index, error_info));
          break;
        end
        if (reported[entry]) begin
          fail($sformatf("after %0d clears without an abort: entry %0d reported a second time (ERR_INFO 0x%08x)", index, entry, error_info));
          break;
        end
        reported[entry] = 1;
        if (logged_stripe != updates[position].stripe || error_info[27:20] != updates[position].stripe[7:0])
          fail($sformatf("entry %0d: ERR_INFO 0x%08x ERR_STRIPE 0x%08x, expected stripe 0x%08x", entry, error_info, logged_stripe,
                         updates[position].stripe));
        infos.push_back(error_info);
      end
      clear_error();
      cycles(20);
      expect_no_error("after every failed entry was reported once");
      foreach (infos[index]) abort_and_clear(infos[index], $sformatf("every entry abort %0d", index));
      foreach (updates[index]) retire(updates[index]);
      cycles(20);
      expect_no_error("after the aborts of every entry");
      if (waiting != null) wait_finished(waiting, 4000);
      wait_quiet(4000);
      wait_idle_status(100);
      foreach (updates[index]) begin
        retry = partial_update($sformatf("every entry reissue %0d", index), updates[index].stripe, updates[index].mask);
        copy_data(retry, updates[index]);
        push_bursts(plan_bursts(retry, PLAN_SINGLE));
      end
      wait_quiet(4000);
      read_count(count_after);
      if (count_after != count_before + updates.size())
        fail($sformatf("ERR_COUNT %0d -> %0d after the reissues, expected %0d flips", count_before, count_after, updates.size()));
      expect_no_error("every entry reissues");
      case_end();
    endtask

    // four closed updates of one set take ways 0 to 3; each fails, its abort with INVALIDATE clears its way
    task recovery_abort_invalidates_every_way();
      update_state updates [$];
      update_state update;
      update_state retry;
      logic [31:0] result;
      logic [31:0] error_info;
      logic [31:0] count_before;
      logic [31:0] count_after;
      int entries [$];
      case_begin("recovery_abort_invalidates_every_way");
      read_count(count_before);
      for (int index = 0; index < 4; index++) begin
        update = partial_update($sformatf("way %0d update", index), fresh_stripe(46 + index, 8'hb4), symbol_mask(index, index));
        update.expect_error = 1;
        update.forbid_egress = 1;
        update.send_deltas = 0;
        push_bursts(plan_bursts(update, PLAN_SINGLE));
        wait_closed(update, 2000);
        cycles(20);
        lookup(update.stripe, result);
        // a fresh set gives the lowest invalid way
        if (!result[30] || result[29:28] != index)
          fail($sformatf("LOOKUP of 0x%08x gives 0x%08x, expected HIT in way %0d", update.stripe, result, index));
        expect_entry_state(result[24:21], ENTRY_CLOSED, $sformatf("way %0d update", index));
        updates.push_back(update);
        entries.push_back(result[24:21]);
      end
      foreach (updates[index]) begin
        csr_write(REG_INJECT, 32'h2 | (32'(entries[index]) << 4) | (32'd32 << 8));
        expect_error(SOURCE_ENTRY_PARITY, updates[index].stripe, error_info);
        expect_log_entry(error_info, entries[index], index, $sformatf("parity flip of the way %0d update", index));
        abort_from_log(error_info, 200);
        retire(updates[index]);
        expect_entry_state(entries[index], ENTRY_FREE, $sformatf("way %0d update after abort", index));
        expect_lookup(updates[index].stripe, 0, $sformatf("way %0d update after abort with INVALIDATE", index));
      end
      wait_idle_status(100);
      foreach (updates[index]) begin
        retry = partial_update($sformatf("way %0d reissue", index), updates[index].stripe, updates[index].mask);
        copy_data(retry, updates[index]);
        push_bursts(plan_bursts(retry, PLAN_SINGLE));
      end
      wait_quiet(4000);
      foreach (updates[index]) check_consistent(updates[index].stripe, 5, $sformatf("way %0d reissue", index));
      read_count(count_after);
      if (count_after != count_before + 4) fail($sformatf("ERR_COUNT %0d -> %0d for four parity flips", count_before, count_after));
      expect_no_error("way reissues");
      case_end();
    endtask

    // two S registers
    task test_sregs();
      update_state first;
      update_state second;
      update_state third;
      update_state partial;
      host_list lists [$];
      vector_record record;
      int variant;
      power_on();
      variant = 1;

      case_begin("dr1_interleaved_by_drive");
      for (int round = 0; round < 3; round++) begin
        first = record_update("dr1 A", full_records[5][2 * round], full_records[5][2 * round].stripe ^ 32'h5100_0000, 1);
        second = record_update("dr1 B", full_records[5][2 * round + 1], full_records[5][2 * round + 1].stripe ^ 32'h5100_0000, 1);
        lists.delete();
        lists.push_back(plan_bursts(first, round == 0 ? PLAN_WHOLE_DRIVES : PLAN_DRIVE_MAJOR));
        lists.push_back(plan_bursts(second, round == 0 ? PLAN_WHOLE_DRIVES : PLAN_DRIVE_MAJOR));
        push_bursts(interleave(lists));
        wait_quiet(6000);
      end
      case_end();

      case_begin("dr1_back_to_back_egress_low_100_cycles");
      first = record_update("dr1 A", full_records[5][6], full_records[5][6].stripe ^ 32'h5200_0000, 1);
      second = record_update("dr1 B", full_records[5][7], full_records[5][7].stripe ^ 32'h5200_0000, 1);
      egress_hold = 100;
      push_bursts(plan_bursts(first, PLAN_DRIVE_MAJOR));
      push_bursts(plan_bursts(second, PLAN_DRIVE_MAJOR));
      wait_quiet(6000);
      first = record_update("dr1 A", full_records[5][8], full_records[5][8].stripe ^ 32'h5200_0000, 1);
      second = record_update("dr1 B", full_records[5][9], full_records[5][9].stripe ^ 32'h5200_0000, 1);
      egress_block = 1;
      push_bursts(plan_bursts(first, PLAN_ROW_MAJOR));
      push_bursts(plan_bursts(second, PLAN_ROW_MAJOR));
      wait_closed(second, 4000);
      cycles(100);
      egress_block = 0;
      wait_quiet(6000);
      case_end();

      case_begin("dr1_adjuster_last_then_first");
      for (int round = 0; round < 2; round++) begin
        first = record_update("dr1 A adjuster last", full_records[5][10 + 2 * round], full_records[5][10 + 2 * round].stripe ^ 32'h5300_0000, 1);
        second = record_update("dr1 B adjuster first", full_records[5][11 + 2 * round], full_records[5][11 + 2 * round].stripe ^ 32'h5300_0000, 1);
        egress_block = (round == 1);
        push_bursts(plan_bursts(first, PLAN_ADJUSTER_LAST));
        push_bursts(plan_bursts(second, PLAN_ADJUSTER_FIRST));
        wait_closed(second, 4000);
        cycles(100);
        egress_block = 0;
        wait_quiet(6000);
      end
      case_end();

      case_begin("dr1_three_stripes_egress_low");
      first = full_update("dr1 three A", fresh_stripe(1, 8'h11), 5);
      second = full_update("dr1 three B", fresh_stripe(1, 8'h12), 5);
      third = full_update("dr1 three C", fresh_stripe(1, 8'h13), 5);
      egress_block = 1;
      push_bursts(plan_bursts(first, PLAN_ADJUSTER_LAST));
      push_bursts(plan_bursts(second, PLAN_DRIVE_MAJOR));
      push_bursts(plan_bursts(third, PLAN_ADJUSTER_FIRST));
      wait_closed(third, 4000);
      cycles(200);
      egress_block = 0;
      wait_quiet(6000);
      case_end();

      // S must read as zero for an update that never touches diagonal 4
      case_begin("dr1_partial_off_diagonal4");
      for (int round = 0; round < 2; round++) begin
        first = full_update("dr1 full before partial", fresh_stripe(2, 8'h21 + round), 5);
        push_bursts(plan_bursts(first, PLAN_DRIVE_MAJOR));
        wait_quiet(4000);
        second = full_update("dr1 full alongside", fresh_stripe(2, 8'h31 + round), 5);
        partial = partial_update("dr1 partial off diagonal 4", first.stripe,
                                 symbol_mask(0, 0) | symbol_mask(1, 1) | symbol_mask(0, 2) | symbol_mask(3, 0));
        egress_block = (round == 1);
        push_bursts(plan_bursts(second, PLAN_ADJUSTER_LAST));
        push_bursts(plan_bursts(partial, PLAN_DRIVE_MAJOR));
        wait_inputs(partial, 4000);
        cycles(50);
        egress_block = 0;
        wait_quiet(6000);
        check_consistent(first.stripe, 5, "partial off diagonal 4");
      end
      case_end();

      case_begin("dr1_every_order_back_to_back");
      for (int plan = 0; plan <= PLAN_WHOLE_DRIVES; plan++)
        for (int copy = 0; copy < 2; copy++) begin
          record = full_records[5][(2 * plan + copy) % 16];
          first = record_update($sformatf("dr1 plan %0d", plan), record, record.stripe ^ 32'h5400_0000 ^ (32'(plan * 2 + copy) << 16), 1);
          push_bursts(plan_bursts(first, plan));
        end
      wait_quiet(10000);
      case_end();
      final_checks(0);
    endtask
    // control port
    task test_axi();
      logic [11:0] addresses [$];
      logic [31:0] expected [$];
      logic [31:0] value;
      logic [31:0] error_info;
      logic [31:0] result;
      logic [3:0] states [16];
      update_state update;
      update_state updates [$];
      host_list bursts;
      host_list rests [$];
      host_list rest;
      bit [31:0] stripe;
      int status;
      int count;
      power_on();

      case_begin("axi_reset_values");
      addresses = '{REG_ID, REG_CONFIG, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_ERR_INFO, REG_ERR_STRIPE,
                    REG_ERR_COUNT, REG_ABORT, REG_LOOKUP, REG_LOOKUP_RESULT, REG_INJECT, REG_ENTRY_STATE0,
                    REG_ENTRY_STATE1, REG_CNT_UPDATES, REG_CNT_BEATS_IN, REG_CNT_BEATS_OUT,
                    12'h038, 12'h03c, 12'h04c, 12'h050, 12'h0fc, 12'h100, 12'h400, 12'h7fc, 12'hffc};
      expected = '{ID_VALUE, 32'h5, 32'h4, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                   32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
      // LOOKUP_RESULT.DONE before the first lookup is not specified
      foreach (addresses[index])
        csr_expect(addresses[index], addresses[index] == REG_LOOKUP_RESULT ? 32'h7fff_ffff : 32'hffff_ffff, expected[index], "reset value");
      if (vif.irq) fail("irq high after reset");
      case_end();

      case_begin("axi_read_write");
      for (int data_drives = 2; data_drives <= 5; data_drives++) begin
        csr_write(REG_CONFIG, data_drives);
        csr_expect(REG_CONFIG, 32'hffff_ffff, data_drives, "CONFIG");
      end
      csr_write(REG_IRQ_ENABLE, 32'hffff_ffff);
      csr_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h3, "IRQ_ENABLE all ones");
      csr_write(REG_IRQ_ENABLE, 32'h1);
      csr_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h1, "IRQ_ENABLE");
      csr_write(REG_IRQ_ENABLE, 32'h0);
      csr_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0, "IRQ_ENABLE");
      addresses = '{REG_ID, REG_STATUS, REG_ERR_INFO, REG_ERR_STRIPE, REG_ERR_COUNT, REG_LOOKUP_RESULT, REG_ENTRY_STATE0,
                    REG_ENTRY_STATE1, REG_CNT_UPDATES, REG_CNT_BEATS_IN, REG_CNT_BEATS_OUT};
      expected = '{ID_VALUE, 32'h4, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
      foreach (addresses[index]) csr_write(addresses[index], 32'hffff_ffff);
      foreach (addresses[index])
        csr_expect(addresses[index], addresses[index] == REG_LOOKUP_RESULT ? 32'h7fff_ffff : 32'hffff_ffff, expected[index],
                   "read-only register after a write");
      case_end();

      case_begin("axi_config_range");
      for (int value = 0; value < 8; value++) begin
        csr_write(REG_CONFIG, 32'h3);
        csr_write(REG_CONFIG, value);
        csr_expect(REG_CONFIG, 32'hffff_ffff, (value >= 2 && value <= 5) ? value : 3, $sformatf("CONFIG after writing %0d", value));
      end
      csr_write(REG_CONFIG, 32'hffff_fff4);
      csr_expect(REG_CONFIG, 32'hffff_ffff, 32'h4, "CONFIG after writing 0xfffffff4");
      csr_write(REG_CONFIG, 32'h5);
      case_end();

      case_begin("axi_write_strobes");
      for (int strobes = 0; strobes < 15; strobes++) begin
        csr_write_strobes(REG_CONFIG, 32'h3, strobes);
        csr_expect(REG_CONFIG, 32'hffff_ffff, 32'h5, $sformatf("CONFIG after a write with strobes %b", strobes[3:0]));
        csr_write_strobes(REG_IRQ_ENABLE, 32'h3, strobes);
        csr_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0, $sformatf("IRQ_ENABLE after a write with strobes %b", strobes[3:0]));
      end
      csr_write_strobes(REG_CONFIG, 32'h3, 4'hf);
      csr_expect(REG_CONFIG, 32'hffff_ffff, 32'h3, "CONFIG after a write with all strobes");
      csr_write(REG_CONFIG, 32'h5);
      case_end();

      case_begin("axi_unlisted_offsets");
      addresses = '{12'h038, 12'h03c, 12'h04c, 12'h050, 12'h0fc, 12'h100, 12'h400, 12'h7fc, 12'hffc};
      foreach (addresses[index]) csr_write(addresses[index], 32'hffff_ffff);
      foreach (addresses[index]) csr_expect(addresses[index], 32'hffff_ffff, 32'h0, "unlisted offset");
      csr_expect(REG_CONFIG, 32'hffff_ffff, 32'h5, "CONFIG after writes to unlisted offsets");
      csr_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0, "IRQ_ENABLE after writes to unlisted offsets");
      csr_expect(REG_ERR_COUNT, 32'hffff_ffff, 32'h0, "ERR_COUNT after writes to unlisted offsets");
      case_end();

      case_begin("axi_handshake_orders_and_backpressure");
      count = 0;
      for (int order = 0; order < 3; order++)
        for (int gap = 0; gap < 4; gap++)
          for (int delay = 0; delay < 12; delay += 5) begin
            axi_write(REG_IRQ_ENABLE, count & 3, 4'hf, order, gap, delay, status);
            if (status != 0) fail(axi_error_text);
            axi_read(REG_IRQ_ENABLE, delay + gap, value, status);
            if (status != 0) fail(axi_error_text);
            if (value != (count & 3)) fail($sformatf("IRQ_ENABLE 0x%08x after order %0d gap %0d, expected %0d", value, order, gap, count & 3));
            count++;
          end
      for (int delay = 0; delay < 16; delay++) begin
        axi_read(REG_ID, delay, value, status);
        if (status != 0 || value != ID_VALUE) fail($sformatf("ID read with rready delay %0d: 0x%08x", delay, value));
      end
      csr_write(REG_IRQ_ENABLE, 32'h0);
      case_end();

      // a full write buffer must hold off the next write's data until the response
      case_begin("axi_write_data_before_previous_response");
      for (int gap = 0; gap < 4; gap++) begin
        axi_write_overlapped(REG_CONFIG, 32'(2 + gap), REG_IRQ_ENABLE, 32'(gap & 3), gap, status);
        if (status != 0) fail(axi_error_text);
        csr_expect(REG_CONFIG, 32'hffff_ffff, 32'(2 + gap), $sformatf("CONFIG, first of two overlapped writes, gap %0d", gap));
        csr_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'(gap & 3), $sformatf("IRQ_ENABLE, second of two overlapped writes, gap %0d", gap));
        axi_write_overlapped(REG_IRQ_ENABLE, 32'((gap + 1) & 3), REG_CONFIG, 32'(5 - gap), gap, status);
        if (status != 0) fail(axi_error_text);
        csr_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'((gap + 1) & 3), $sformatf("IRQ_ENABLE, first of two overlapped writes, gap %0d", gap));
        csr_expect(REG_CONFIG, 32'hffff_ffff, 32'(5 - gap), $sformatf("CONFIG, second of two overlapped writes, gap %0d", gap));
        axi_write_overlapped(REG_CONFIG, 32'h2, REG_CONFIG, 32'h4, gap, status);
        if (status != 0) fail(axi_error_text);
        csr_expect(REG_CONFIG, 32'hffff_ffff, 32'h4, $sformatf("CONFIG after two overlapped writes to it, gap %0d", gap));
      end
      csr_write(REG_IRQ_ENABLE, 32'h0);
      csr_write(REG_CONFIG, 32'h5);
      case_end();

      case_begin("axi_error_log_w1c_and_irq");
      stripe = fresh_stripe(20, 8'h51);
      push_drive(stripe, 0, 0, 0, null);
      wait_error(200, error_info);
      cycles(12);
      if (vif.irq) fail("irq high with IRQ_ENABLE 0");
      csr_write(REG_IRQ_ENABLE, 32'h2);
      cycles(12);
      if (vif.irq) fail("irq high with only ABORT_DONE enabled");
      csr_write(REG_IRQ_ENABLE, 32'h1);
      cycles(12);
      if (!vif.irq) fail("irq low with ERROR set and enabled");
      push_drive(stripe ^ 32'h100, 1, 0, 0, null);
      wait_drive_idle(200);
      cycles(20);
      csr_expect(REG_ERR_COUNT, 32'hffff_ffff, 32'h2, "ERR_COUNT after two errors");
      csr_expect(REG_ERR_STRIPE, 32'hffff_ffff, stripe, "ERR_STRIPE keeps the first error");
      csr_write(REG_IRQ_STATUS, 32'h0);
      csr_expect(REG_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after writing 0");
      csr_write(REG_IRQ_STATUS, 32'h2);
      csr_expect(REG_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after writing 2");
      csr_write_strobes(REG_IRQ_STATUS, 32'h1, 4'h1);
      csr_expect(REG_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after writing 1 with one strobe");
      csr_write(REG_IRQ_STATUS, 32'h1);
      csr_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after writing 1");
      csr_expect(REG_ERR_INFO, 32'h8000_0000, 32'h0, "ERR_INFO.VALID after clearing");
      csr_expect(REG_ERR_COUNT, 32'hffff_ffff, 32'h2, "ERR_COUNT after clearing the log");
      cycles(12);
      if (vif.irq) fail("irq high after clearing");
      push_drive(stripe ^ 32'h200, 2, 1, 0, null);
      expect_error(SOURCE_STRAY_DELTA, stripe ^ 32'h200, error_info);
      if (error_info[15:12] != 0 || error_info[19:16] != 0) fail("rows sent logged for a stray delta");
      clear_error();
      // ABORT_DONE
      update = partial_update("axi abort", stripe, symbol_mask(2, 2));
      update.expect_error = 1;
      update.forbid_egress = 1;
      update.send_deltas = 0;
      rest.delete();
      rest.push_back(new_host_burst(update, 2, 2, 0));
      rest.push_back(new_host_burst(update, 2, 2, 0));
      rest[1].close = 1;
      push_bursts(rest);
      expect_error(SOURCE_OVERWRITE, stripe, error_info);
      csr_write(REG_IRQ_STATUS, 32'h1);
      csr_write(REG_IRQ_ENABLE, 32'h2);
      csr_write(REG_ABORT, abort_command(error_info));
      abort_wait(100, "axi abort");
      retire(update);
      cycles(12);
      if (!vif.irq) fail("irq low with ABORT_DONE set and enabled");
      csr_write(REG_IRQ_ENABLE, 32'h1);
      cycles(12);
      if (vif.irq) fail("irq high with ABORT_DONE set and not enabled");
      csr_write(REG_IRQ_STATUS, 32'h2);
      csr_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after clearing ABORT_DONE");
      csr_write(REG_IRQ_ENABLE, 32'h0);
      wait_idle_status(50);
      case_end();

      case_begin("axi_lookup_present_absent_open");
      stripe = fresh_stripe(21, 8'h52);
      update = full_update("lookup full", stripe, 5);
      push_bursts(plan_bursts(update, PLAN_DRIVE_MAJOR));
      wait_quiet(4000);
      lookup(stripe, result);
      if (!result[30] || result[27:25] != TAG_DONE || result[19:0] != 20'hfffff)
        fail($sformatf("LOOKUP of a finished full stripe: 0x%08x", result));
      lookup(stripe ^ 32'h0100_0000, result);
      if (result[30]) fail($sformatf("LOOKUP of an absent stripe: 0x%08x", result));
      lookup(32'hffff_ff52, result);
      if (result[30]) fail($sformatf("LOOKUP of an absent stripe: 0x%08x", result));
      update = partial_update("lookup open", stripe, symbol_mask(0, 1) | symbol_mask(1, 1) | symbol_mask(3, 4));
      update.hold_deltas = 1;
      bursts = plan_bursts(update, PLAN_WHOLE_DRIVES);
      host_queue.push_back(bursts[0]);
      wait_host_idle(2000);
      cycles(10);
      lookup(stripe, result);
      if (!result[30] || result[27:25] != TAG_OPEN || result[19:0] != 20'h00030)
        fail($sformatf("LOOKUP of an open partial update with symbols (0,1) (1,1): 0x%08x", result));
      host_queue.push_back(bursts[1]);
      wait_closed(update, 2000);
      cycles(10);
      lookup(stripe, result);
      if (!result[30]) fail($sformatf("LOOKUP of a closed update: 0x%08x", result));
      update.hold_deltas = 0;
      wait_quiet(4000);
      lookup(stripe, result);
      if (!result[30] || result[27:25] != TAG_DONE || result[19:0] != update.mask)
        fail($sformatf("LOOKUP after a partial update with map 0x%05x: 0x%08x", update.mask, result));
      case_end();

      case_begin("axi_status_entry_states");
      updates.delete();
      rests.delete();
      for (int index = 0; index < 3; index++) begin
        update = partial_update($sformatf("entries %0d", index), fresh_stripe(22, 8'h60 + index), symbol_mask(index, 0) | symbol_mask(index, 3));
        update.hold_deltas = 1;
        bursts = plan_bursts(update, PLAN_WHOLE_DRIVES);
        host_queue.push_back(bursts[0]);
        rest.delete();
        rest.push_back(bursts[1]);
        rests.push_back(rest);
        updates.push_back(update);
      end
      wait_host_idle(2000);
      cycles(10);
      csr_read(REG_STATUS, value);
      if (value[8:4] != 3 || value[2]) fail($sformatf("STATUS 0x%08x with three open updates", value));
      entry_states(states);
      count = 0;
      foreach (states[index]) if (states[index] == ENTRY_OPEN) count++;
      if (count != 3) fail($sformatf("%0d entries OPEN, expected 3", count));
      foreach (rests[index]) push_bursts(rests[index]);
      wait_host_idle(2000);
      cycles(10);
      entry_states(states);
      count = 0;
      foreach (states[index]) if (states[index] == ENTRY_CLOSED) count++;
      if (count != 3) fail($sformatf("%0d entries CLOSED, expected 3", count));
      foreach (updates[index]) updates[index].hold_deltas = 0;
      wait_quiet(4000);
      entry_states(states);
      foreach (states[index]) if (states[index] != ENTRY_FREE) fail($sformatf("entry %0d in state %0d when idle", index, states[index]));
      wait_idle_status(50);
      case_end();

      case_begin("axi_counters");
      check_counters("axi run");
      csr_expect(REG_ERR_COUNT, 32'hffff_ffff, 32'h4, "ERR_COUNT after four errors");
      case_end();
      axi_lookup_while_host_waits();
      axi_lookup_replaced();
      final_checks(1);
    endtask

    // seen at a drive point, an address handshake takes place at the second rising core_clk edge after it
    task watch_address_handshake(bit read, output longint at);
      at = -1;
      while (at < 0) begin
        @(negedge vif.core_clk);
        #0.02;
        if (read ? (vif.s_axi_arvalid && vif.s_axi_arready) : (vif.s_axi_awvalid && vif.s_axi_awready)) at = cycle + 2;
      end
    endtask

    // LOOKUP_RESULT.DONE in the first read whose address handshake, where it takes its data, is 32 core cycles or
    // more after the LOOKUP write's
    task lookup_in_time(logic [31:0] stripe, bit hit, string what);
      logic [31:0] result;
      longint written;
      longint sampled;
      int status;
      fork
        begin
          axi_write(REG_LOOKUP, stripe, 4'hf, 0, 0, 0, status);
          if (status != 0) fail(axi_error_text);
        end
        watch_address_handshake(0, written);
      join
      forever begin
        fork
          begin
            axi_read(REG_LOOKUP_RESULT, 0, result, status);
            if (status != 0) fail(axi_error_text);
          end
          watch_address_handshake(1, sampled);
        join
        if (result[31]) break;
        if (sampled - written >= 32) begin
          fail($sformatf("%s: LOOKUP of 0x%08x, DONE still 0 %0d core cycles after the write's address handshake", what, stripe,
                         sampled - written));
          return;
        end
      end
      if (result[30] != hit) fail($sformatf("%s: LOOKUP of 0x%08x gives 0x%08x, expected HIT %0d", what, stripe, result, hit));
    endtask

    // a host burst waits on an overlapping closed update while firmware looks up stripes
    task axi_lookup_while_host_waits();
      update_state holder;
      update_state waiting;
      bit [31:0] stripe;
      case_begin("axi_lookup_while_host_waits");
      stripe = fresh_stripe(23, 8'h53);
      lookup_in_time(stripe, 0, "no burst waiting");
      holder = partial_update("lookup holder (d0,r0)", stripe, symbol_mask(0, 0));
      holder.hold_deltas = 1;
      waiting = partial_update("lookup waiting (d1,r0)", stripe, symbol_mask(0, 1));
      push_bursts(plan_bursts(holder, PLAN_SINGLE));
      wait_closed(holder, 2000);
      push_bursts(plan_bursts(waiting, PLAN_SINGLE));
      cycles(100);
      if (waiting.closed || waiting.beats_accepted > 2 || !host_presenting)
        fail($sformatf("burst overlapping a closed update did not wait (%0d beats accepted)", waiting.beats_accepted));
      lookup_in_time(stripe, 1, "burst waiting, stripe of the closed update");
      lookup_in_time(stripe ^ 32'h0100_0000, 0, "burst waiting, absent stripe");
      lookup_in_time(stripe, 1, "burst waiting, stripe of the closed update again");
      if (waiting.closed) fail("burst overlapping a closed update accepted before the update's deltas");
      holder.hold_deltas = 0;
      wait_quiet(4000);
      expect_no_error("lookup while a host burst waits");
      case_end();
    endtask

    // two writes; the second's address and data are offered gap ctl_clk cycles after the first's response, gap 0 being
    // the first cycle in which the port can take them. second_taken: core cycle of the second address handshake,
    // counted as in watch_address_handshake
    task axi_write_pair(input logic [11:0] first_address, input logic [31:0] first_data, input logic [11:0] second_address,
                        input logic [31:0] second_data, input int gap, output longint second_taken, output int status);
      logic [11:0] addresses [$];
      logic [31:0] data [$];
      bit aw_fire;
      bit w_fire;
      int waited;
      int responses;
      int cycles;
      status = 0;
      second_taken = -1;
      addresses = '{first_address, second_address};
      data = '{first_data, second_data};
      waited = 0;
      responses = 0;
      cycles = 0;
      axi_step();
      forever begin
        if (!vif.rst_n) begin
          axi_idle();
          status = 2;
          return;
        end
        vif.s_axi_awvalid = (addresses.size() == 2) || (addresses.size() == 1 && responses == 1 && waited >= gap);
        if (addresses.size() > 0) vif.s_axi_awaddr = addresses[0];
        vif.s_axi_wvalid = (data.size() == 2) || (data.size() == 1 && responses == 1 && waited >= gap);
        if (data.size() > 0) begin
          vif.s_axi_wdata = data[0];
          vif.s_axi_wstrb = 4'hf;
        end
        vif.s_axi_bready = 1;
        if (responses == 1) waited++;
        axi_settle();
        aw_fire = vif.s_axi_awvalid && vif.s_axi_awready;
        w_fire = vif.s_axi_wvalid && vif.s_axi_wready;
        if (aw_fire && addresses.size() == 1) second_taken = cycle + 2;
        if (vif.s_axi_bvalid && (responses >= 2 - addresses.size() || responses >= 2 - data.size())) begin
          axi_error_text = $sformatf("s_axi_bvalid for response %0d of a write pair before its address and data", responses + 1);
          axi_idle();
          status = 3;
          return;
        end
        if (vif.s_axi_bvalid && vif.s_axi_bresp != 2'b00) begin
          axi_error_text = $sformatf("s_axi_bresp %0d in a write pair", vif.s_axi_bresp);
          status = 3;
        end
        if (vif.s_axi_bvalid) responses++;
        axi_step();
        if (aw_fire) void'(addresses.pop_front());
        if (w_fire) void'(data.pop_front());
        if (responses == 2) begin
          axi_idle();
          return;
        end
        cycles++;
        if (cycles > AXI_TIMEOUT) begin
          axi_error_text = $sformatf("write pair to 0x%03x and 0x%03x: %0d responses in %0d ctl_clk cycles", first_address,
                                     second_address, responses, AXI_TIMEOUT);
          axi_idle();
          status = 1;
          return;
        end
      end
    endtask

    // two LOOKUP writes; DONE must be read within 32 core cycles of the second write's address handshake, or of the
    // end of the tag initialization if later, with the result for the second stripe
    task lookup_pair(bit [31:0] first, bit [31:0] second, bit hit, int way, int gap, longint ready_from, string what);
      logic [31:0] result;
      longint written;
      longint sampled;
      int status;
      axi_write_pair(REG_LOOKUP, first, REG_LOOKUP, second, gap, written, status);
      if (status != 0) fail(axi_error_text);
      if (ready_from > written) written = ready_from;
      forever begin
        fork
          begin
            axi_read(REG_LOOKUP_RESULT, 0, result, status);
            if (status != 0) fail(axi_error_text);
          end
          watch_address_handshake(1, sampled);
        join
        if (result[31]) break;
        if (sampled - written >= 32) begin
          fail($sformatf("%s, gap %0d: LOOKUP of 0x%08x then 0x%08x, DONE still 0 %0d core cycles after the second write's address handshake",
                         what, gap, first, second, sampled - written));
          return;
        end
      end
      if (result[30] != hit || (hit && result[29:28] != way))
        fail($sformatf("%s, gap %0d: LOOKUP of 0x%08x then 0x%08x gives 0x%08x, expected the result for 0x%08x (HIT %0d)", what, gap,
                       first, second, result, second, hit));
      // the result holds until the next LOOKUP write
      cycles(32);
      csr_expect(REG_LOOKUP_RESULT, 32'hffff_ffff, result, $sformatf("%s, gap %0d: LOOKUP_RESULT 32 core cycles after DONE", what, gap));
    endtask

    // a second LOOKUP write replaces the first; DONE comes with the second stripe's result
    task axi_lookup_replaced();
      update_state update;
      bit [31:0] present;
      bit [31:0] absent;
      logic [31:0] present_result;
      int way;
      case_begin("axi_lookup_replaced");
      present = fresh_stripe(46, 8'h57);
      absent = present ^ 32'h0100_0000;
      update = partial_update("lookup replaced (d0,r0)", present, symbol_mask(0, 0));
      push_bursts(plan_bursts(update, PLAN_SINGLE));
      wait_quiet(4000);
      lookup(present, present_result);
      way = present_result[29:28];
      if (!present_result[30] || present_result[27:25] != TAG_DONE)
        fail($sformatf("LOOKUP of finished stripe 0x%08x gives 0x%08x, expected HIT with state DONE", present, present_result));
      // gap 0 to 4 ctl_clk cycles after the first response; gap 0 is the next write the port takes
      for (int gap = 0; gap <= 4; gap++) begin
        lookup_pair(present, absent, 0, 0, gap, 0, "hit then miss");
        lookup_pair(absent, present, 1, way, gap, 0, "miss then hit");
      end
      // the first lookup is written 8 to 10 core cycles before the tag initialization ends and is pending when the
      // second is written
      for (int gap = 0; gap <= 4; gap++) begin
        core_reset(RESET_CYCLES);
        cycles(INIT_CYCLES - 12);
        lookup_pair(present, absent, 0, 0, gap, release_cycle + INIT_CYCLES, "during the tag initialization");
      end
      wait_init();
      expect_no_error("lookup replaced");
      case_end();
    endtask

    // memory test through the TAP
    task mbist_run(logic [3:0] control, bit fail_inject, string what);
      logic [203:0] status;
      logic [3:0] captured;
      logic [31:0] value;
      longint took;
      longint start;
      longint busy_cycles;
      longint snapshot;
      bit started;
      mbist_control(control, captured);
      start = cycle;
      started = 0;
      snapshot = 0;
      busy_cycles = 0;
      // between two reads of STATUS.MBIST_BUSY = 1 the test ran, so hi_ready and dr_ready must have stayed low
      while (cycle - start < 40000) begin
        csr_read(REG_STATUS, value);
        if (value[1]) begin
          if (started && ready_high_count != snapshot)
            fail($sformatf("%s: hi_ready or dr_ready high while STATUS.MBIST_BUSY is set", what));
          if (!started) begin
            mbist_status(status);
            if (!status[1] || status[0]) fail($sformatf("%s: MBIST_STAT BUSY %0d DONE %0d during the test", what, status[1], status[0]));
          end
          started = 1;
          busy_cycles = cycle - start;
          snapshot = ready_high_count;
        end else if (started) begin
          break;
        end
        cycles(200);
      end
      if (!started) fail($sformatf("%s: STATUS.MBIST_BUSY never set", what));
      mbist_wait_done(40000, status, took);
      info($sformatf("%s: STATUS.MBIST_BUSY read as set until %0d core cycles after START, DONE seen after %0d", what,
                     busy_cycles, cycle - start));
      if (status[3]) fail($sformatf("%s: test refused", what));
      if (status[1]) fail($sformatf("%s: BUSY with DONE", what));
      if (!fail_inject) begin
        if (!status[2] || status[23:4] != 0) fail($sformatf("%s: PASS %0d, fail flags 0x%05x", what, status[2], status[23:4]));
      end else begin
        if (status[2]) fail($sformatf("%s: PASS with FAIL_INJECT", what));
        if (status[23:4] != 20'hfffff) fail($sformatf("%s: fail flags 0x%05x with FAIL_INJECT", what, status[23:4]));
        for (int port = 0; port < MBIST_PORTS; port++)
          if (status[24 + 9 * port +: 9] != 9'd3)
            fail($sformatf("%s: port %0d first failing address %0d", what, port, status[24 + 9 * port +: 9]));
      end
      mbist_control(4'b0000, captured);
      if (captured[1:0] != control[1:0]) fail($sformatf("%s: MBIST_CTRL captured %b, written %b", what, captured, control));
      mbist_status(status);
      if (status[0] || status[1]) fail($sformatf("%s: DONE %0d BUSY %0d after START = 0", what, status[0], status[1]));
      wait_idle_status(100);
    endtask

    task traffic_check(string what, int count);
      update_state update;
      update_state partial;
      bit [31:0] stripe;
      for (int index = 0; index < count; index++) begin
        stripe = fresh_stripe(30 + index, 8'h90 + index);
        update = full_update($sformatf("%s full %0d", what, index), stripe, 5);
        push_bursts(plan_bursts(update, rng.below(5)));
        partial = partial_update($sformatf("%s partial %0d", what, index), stripe, symbol_mask(index % 4, 2) | symbol_mask(3, 4));
        push_bursts(plan_bursts(partial, PLAN_DRIVE_MAJOR));
      end
      wait_quiet(10000);
    endtask

    task mbist_refused(string what);
      logic [203:0] status;
      logic [3:0] captured;
      longint took;
      mbist_control(4'b0001, captured);
      mbist_wait_done(20000, status, took);
      if (!status[3]) fail($sformatf("%s: test not refused (MBIST_STAT[3:0] %b)", what, status[3:0]));
      mbist_control(4'b0000, captured);
      mbist_status(status);
      if (status[0] || status[1]) fail($sformatf("%s: DONE %0d BUSY %0d after START = 0", what, status[0], status[1]));
    endtask

    // power-up with trst_n held high, so that only tms takes the TAP out of its power-up state
    task power_on_without_trst();
      vif.rst_n = 0;
      vif.trst_n = 1;
      vif.scan_en = 0;
      vif.test_mode = 0;
      vif.scan_in = '0;
      release_cycle = 0;
      bench_started = 1;
      flush_traffic();
      #250;
      repeat (RESET_CYCLES + 4) @(posedge vif.core_clk);
      @(negedge vif.core_clk);
      #1;
      vif.rst_n = 1;
      release_cycle = cycle;
      wait_init();
      jtag_reset();
      jtag_ir = IR_IDCODE;
    endtask

    // tms high for tck_cycles, then Run-Test/Idle
    task tap_reset_by_tms(int tck_cycles);
      bit unused;
      for (int index = 0; index < tck_cycles; index++) jtag_step(1, 0, unused);
      jtag_step(0, 0, unused);
      jtag_ir = IR_IDCODE;
    endtask

    // MBIST_STAT[7:0]: DONE, BUSY, PASS, REFUSED and the fail flags of the four tag ways
    function void mbist_check_capture(logic [7:0] status, bit fail_inject, string what, longint after_start, ref int done_captures);
      if (!status[0]) begin
        if (!status[1]) fail($sformatf("%s: MBIST_STAT[7:0] %b, %0d tck cycles after START, shows neither DONE nor BUSY",
                                       what, status, after_start));
        return;
      end
      done_captures++;
      if (status[1] || status[3]) fail($sformatf("%s: MBIST_STAT[7:0] %b with DONE, %0d tck cycles after START", what, status, after_start));
      if (fail_inject && (status[2] || status[7:4] != 4'hf))
        fail($sformatf("%s: MBIST_STAT[7:0] %b, %0d tck cycles after START: DONE with PASS %0d and tag way fail flags %b, expected PASS 0 and 1111 with FAIL_INJECT",
                       what, status, after_start, status[2], status[7:4]));
      if (!fail_inject && (!status[2] || status[7:4] != 4'h0))
        fail($sformatf("%s: MBIST_STAT[7:0] %b, %0d tck cycles after START: DONE with PASS %0d and tag way fail flags %b, expected PASS 1 and 0000",
                       what, status, after_start, status[2], status[7:4]));
    endfunction

    // START, eight-bit MBIST_STAT scans back to back until two show DONE, then START = 0.
    // ready_delay is the time from the first core edge after the START update to the return of hi_ready, as measured
    // in an earlier test. With aim_edge above 0 one capture falls on rising tck edge aim_edge after that return.
    task mbist_polled_run(input logic [3:0] control, input real ready_delay, input int aim_edge, input string what,
                          output real measured_delay);
      logic [255:0] data_out;
      logic [3:0] captured;
      logic [3:0] written;
      longint start_step;
      longint start_cycle;
      longint capture_step;
      longint first_done_step;
      longint edges_before_ready;
      realtime start_time;
      realtime first_edge;
      realtime ready_time;
      real tck_period;
      int idle;
      int done_captures;
      bit ready_dropped;
      bit ready_seen;
      bit polling;
      if (jtag_ir != IR_MBIST_CTRL) jtag_select(IR_MBIST_CTRL);
      jtag_dr(4, {252'h0, control}, data_out);
      captured = data_out[3:0];
      if (captured != 4'b0000) fail($sformatf("%s: MBIST_CTRL captured %b by the START scan, expected 0000", what, captured));
      start_time = $realtime;
      start_step = jtag_steps;
      start_cycle = cycle;
      first_edge = start_time;
      ready_time = start_time;
      ready_dropped = 0;
      ready_seen = 0;
      polling = 1;
      done_captures = 0;
      first_done_step = -1;
      fork
        // hi_ready falls as the test starts and rises again as it ends
        begin
          @(posedge vif.core_clk);
          first_edge = $realtime;
          while (polling && !ready_seen) begin
            #0.01;
            if (!vif.hi_ready) begin
              ready_dropped = 1;
            end else if (ready_dropped) begin
              ready_seen = 1;
              ready_time = $realtime - 0.01;
            end
            @(posedge vif.core_clk);
          end
        end
        begin
          jtag_select(IR_MBIST_STAT);
          tck_period = ($realtime - start_time) / real'(jtag_steps - start_step);
          if (aim_edge > 0) begin
            edges_before_ready = longint'($floor((first_edge + ready_delay - start_time) / tck_period));
            // a scan from Run-Test/Idle captures on its third rising edge
            idle = int'((start_step + edges_before_ready + aim_edge - jtag_steps - 3) % 13);
            if (idle < 0) idle += 13;
            jtag_idle(idle);
          end
          while (done_captures < 2) begin
            capture_step = jtag_steps + 3;
            jtag_dr(8, 256'h0, data_out);
            mbist_check_capture(data_out[7:0], control[1], what, capture_step - start_step, done_captures);
            if (done_captures == 1 && first_done_step < 0) first_done_step = capture_step;
            if (cycle - start_cycle > 30000) begin
              fail($sformatf("%s: MBIST_STAT shows no DONE in 30000 core cycles after START", what));
              break;
            end
          end
          polling = 0;
        end
      join
      measured_delay = ready_delay;
      if (!ready_seen) fail($sformatf("%s: hi_ready did not fall and rise again during the test", what));
      else measured_delay = ready_time - first_edge;
      if (ready_seen && first_done_step >= 0)
        info($sformatf("%s: hi_ready returned %0.1f ns after START, first capture with DONE on tck edge %0d after that", what,
                       ready_time - start_time, first_done_step - start_step - longint'($floor((ready_time - start_time) / tck_period))));
      mbist_control(4'b0000, written);
      if (written[1:0] != control[1:0]) fail($sformatf("%s: MBIST_CTRL captured %b, written %b", what, written, control));
      jtag_select(IR_MBIST_STAT);
      jtag_dr(8, 256'h0, data_out);
      if (data_out[1:0] != 2'b00) fail($sformatf("%s: DONE %0d BUSY %0d after START = 0", what, data_out[0], data_out[1]));
      wait_idle_status(100);
    endtask

    // a running test, seen as STATUS.MBIST_BUSY
    task mbist_wait_busy(string what);
      logic [31:0] value;
      for (int index = 0; index < 20; index++) begin
        csr_read(REG_STATUS, value);
        if (value[1]) return;
      end
      fail($sformatf("%s: STATUS.MBIST_BUSY not set after START", what));
    endtask

    // MBIST_STAT scan of length bits: DONE 0, BUSY as given, and bits [203:2] 0
    task mbist_expect_no_done(int length, bit busy, string what);
      logic [255:0] data_out;
      if (jtag_ir != IR_MBIST_STAT) jtag_select(IR_MBIST_STAT);
      jtag_dr(length, 256'h0, data_out);
      if (data_out[1:0] != {busy, 1'b0})
        fail($sformatf("%s: MBIST_STAT DONE %0d BUSY %0d, expected DONE 0 BUSY %0d", what, data_out[0], data_out[1], busy));
      if (!data_out[0] && data_out[203:2] != 0)
        fail($sformatf("%s: MBIST_STAT[203:2] not 0 with DONE 0 (PASS %0d, REFUSED %0d, fail flags 0x%05x)", what, data_out[2],
                       data_out[3], data_out[23:4]));
    endtask

    // all 204 bits of MBIST_STAT with DONE
    task mbist_expect_done_status(bit fail_inject, string what);
      logic [203:0] status;
      mbist_status(status);
      if (!status[0] || status[1] || status[3])
        fail($sformatf("%s: MBIST_STAT DONE %0d BUSY %0d REFUSED %0d, expected DONE 1 BUSY 0 REFUSED 0", what, status[0], status[1],
                       status[3]));
      if (!fail_inject && (!status[2] || status[203:4] != 0))
        fail($sformatf("%s: PASS %0d, fail flags 0x%05x, expected the status of a passing test", what, status[2], status[23:4]));
      if (fail_inject) begin
        if (status[2] || status[23:4] != 20'hfffff)
          fail($sformatf("%s: PASS %0d, fail flags 0x%05x, expected the status of a FAIL_INJECT test", what, status[2], status[23:4]));
        for (int port = 0; port < MBIST_PORTS; port++) begin
          if (status[24 + 9 * port +: 9] != 9'd3) begin
            fail($sformatf("%s: port %0d first failing address %0d, expected 3", what, port, status[24 + 9 * port +: 9]));
            break;
          end
        end
      end
    endtask

    // eight-bit MBIST_STAT scans back to back while hi_ready is watched, times from start_time. With restarted set
    // they end after two captures with DONE, otherwise ten captures after hi_ready returns.
    task mbist_withdrawn_poll(input bit restarted, input bit fail_inject, input realtime start_time, input real limit_ns,
                              input string what, output realtime first_done, output realtime first_rise, output realtime last_rise,
                              output int rises);
      logic [255:0] data_out;
      logic [7:0] status;
      realtime elapsed;
      int done_captures;
      int after_return;
      bit polling;
      bit ready_last;
      bit busy_reported;
      bit bits_reported;
      first_done = 0;
      first_rise = 0;
      last_rise = 0;
      rises = 0;
      done_captures = 0;
      after_return = 0;
      polling = 1;
      busy_reported = 0;
      bits_reported = 0;
      fork
        begin
          ready_last = 0;
          while (polling) begin
            @(posedge vif.core_clk);
            #0.01;
            if (vif.hi_ready && !ready_last) begin
              last_rise = $realtime - 0.01 - start_time;
              if (rises == 0) first_rise = last_rise;
              rises++;
            end
            ready_last = vif.hi_ready;
          end
        end
        begin
          if (jtag_ir != IR_MBIST_STAT) jtag_select(IR_MBIST_STAT);
          while (polling) begin
            jtag_dr(8, 256'h0, data_out);
            status = data_out[7:0];
            elapsed = $realtime - start_time;
            if (!status[0]) begin
              if (status[1] != restarted && !busy_reported) begin
                fail($sformatf("%s: MBIST_STAT[7:0] %b, %0.1f ns after START, expected BUSY %0d with DONE 0", what, status, elapsed,
                               restarted));
                busy_reported = 1;
              end
              if (status[7:2] != 0 && !bits_reported) begin
                fail($sformatf("%s: MBIST_STAT[7:0] %b, %0.1f ns after START, bits [7:2] not 0 with DONE 0", what, status, elapsed));
                bits_reported = 1;
              end
            end else if (!restarted) begin
              fail($sformatf("%s: MBIST_STAT[7:0] %b, %0.1f ns after START: DONE after a withdrawn test with no new START", what,
                             status, elapsed));
              polling = 0;
            end else begin
              done_captures++;
              if (done_captures == 1) first_done = elapsed;
              if (status[1] || status[3]) fail($sformatf("%s: MBIST_STAT[7:0] %b with DONE, %0.1f ns after START", what, status, elapsed));
              if (status[2] == fail_inject || status[7:4] != {4{fail_inject}})
                fail($sformatf("%s: MBIST_STAT[7:0] %b, %0.1f ns after START: DONE with PASS %0d and tag way fail flags %b, expected the status of the new test (FAIL_INJECT %0d)",
                               what, status, elapsed, status[2], status[7:4], fail_inject));
              if (done_captures == 2) polling = 0;
            end
            if (!restarted && rises > 0 && vif.hi_ready) begin
              after_return++;
              if (after_return == 10) polling = 0;
            end
            if (polling && elapsed > limit_ns) begin
              fail($sformatf("%s: scans ended %0.1f ns after START without %s", what, elapsed,
                             restarted ? "two captures with DONE" : "the return of hi_ready"));
              polling = 0;
            end
          end
        end
      join
    endtask

    // first test with FAIL_INJECT 0, second with FAIL_INJECT 1; test_time is the START to hi_ready time of one test
    task mbist_withdrawn_restarted(input real test_time, input string what);
      logic [3:0] captured;
      realtime start_time;
      realtime first_done;
      realtime first_rise;
      realtime last_rise;
      realtime last_start;
      longint snapshot;
      int rises;
      mbist_control(4'b0001, captured);
      start_time = $realtime;
      if (captured != 4'b0000) fail($sformatf("%s: MBIST_CTRL captured %b by the first START scan, expected 0000", what, captured));
      mbist_wait_busy(what);
      snapshot = ready_high_count;
      mbist_expect_no_done(204, 1, $sformatf("%s: first test running", what));
      mbist_control(4'b0000, captured);
      if (captured != 4'b0001) fail($sformatf("%s: MBIST_CTRL captured %b by the START = 0 scan, expected 0001", what, captured));
      mbist_expect_no_done(8, 0, $sformatf("%s: START = 0 during the first test", what));
      mbist_control(4'b0011, captured);
      if (captured != 4'b0000) fail($sformatf("%s: MBIST_CTRL captured %b after START = 0, expected 0000", what, captured));
      tap_reset_by_tms(5);
      mbist_control(4'b0011, captured);
      if (captured != 4'b0000)
        fail($sformatf("%s: MBIST_CTRL captured %b after a TAP reset by tms during the first test, expected 0000", what, captured));
      tap_reset(2);
      jtag_stop = 0;
      jtag_idle(1);
      mbist_expect_no_done(204, 0, $sformatf("%s: trst_n during the first test", what));
      mbist_control(4'b0011, captured);
      if (captured != 4'b0000)
        fail($sformatf("%s: MBIST_CTRL captured %b after trst_n during the first test, expected 0000", what, captured));
      last_start = $realtime - start_time;
      if (ready_high_count != snapshot)
        fail($sformatf("%s: hi_ready or dr_ready high before the last START, so the first test ended before it", what));
      mbist_withdrawn_poll(1, 1, start_time, 3.0 * test_time, what, first_done, first_rise, last_rise, rises);
      info($sformatf("%s: last START %0.1f ns after the first; hi_ready rose %0d times, first %0.1f ns and last %0.1f ns after the first START (one test %0.1f ns); first capture with DONE %0.1f ns after it",
                     what, last_start, rises, first_rise, last_rise, test_time, first_done));
      if (last_rise < 1.5 * test_time)
        fail($sformatf("%s: hi_ready returned %0.1f ns after the first START, before a second test could end", what, last_rise));
      if (first_done > 0 && first_done < 1.5 * test_time)
        fail($sformatf("%s: DONE %0.1f ns after the first START, before a second test could end", what, first_done));
      mbist_expect_done_status(1, $sformatf("%s: DONE of the second test", what));
      tap_reset_by_tms(5);
      mbist_expect_no_done(204, 0, $sformatf("%s: TAP reset by tms after DONE", what));
      mbist_control(4'b0000, captured);
      if (captured != 4'b0000)
        fail($sformatf("%s: MBIST_CTRL captured %b after a TAP reset by tms, expected 0000", what, captured));
      wait_idle_status(100);
    endtask

    // TAP reset by tms during a test, no new START
    task mbist_withdrawn_by_tms(input real test_time, input string what);
      logic [3:0] captured;
      realtime start_time;
      realtime first_done;
      realtime first_rise;
      realtime last_rise;
      longint snapshot;
      int rises;
      mbist_control(4'b0001, captured);
      start_time = $realtime;
      if (captured != 4'b0000) fail($sformatf("%s: MBIST_CTRL captured %b by the START scan, expected 0000", what, captured));
      mbist_wait_busy(what);
      snapshot = ready_high_count;
      tap_reset_by_tms(5);
      mbist_expect_no_done(204, 0, $sformatf("%s: TAP reset by tms during the test", what));
      if (ready_high_count != snapshot) fail($sformatf("%s: hi_ready or dr_ready high before the TAP reset, so the test ended before it", what));
      mbist_withdrawn_poll(0, 0, start_time, 2.5 * test_time, what, first_done, first_rise, last_rise, rises);
      info($sformatf("%s: hi_ready rose %0d times, last %0.1f ns after START (one test %0.1f ns)", what, rises, last_rise, test_time));
      if (last_rise < 0.5 * test_time || last_rise > 1.5 * test_time)
        fail($sformatf("%s: hi_ready returned %0.1f ns after START, expected at the end of the withdrawn test", what, last_rise));
      if (!vif.hi_ready) fail($sformatf("%s: hi_ready low again after the withdrawn test", what));
      mbist_expect_no_done(204, 0, $sformatf("%s: after the withdrawn test", what));
      mbist_control(4'b0000, captured);
      if (captured != 4'b0000) fail($sformatf("%s: MBIST_CTRL captured %b after the withdrawn test, expected 0000", what, captured));
      wait_idle_status(100);
    endtask

    task test_mbist();
      logic [255:0] data_out;
      logic [3:0] captured;
      logic [31:0] value;
      update_state update;
      host_list bursts;
      host_list rest;
      bit [31:0] earlier_stripe;
      real ready_delay;
      power_on_without_trst();

      // trst_n is never asserted in this run, so at gate level the TAP starts from its power-up state
      case_begin("mbist_power_up_without_trst");
      mbist_polled_run(4'b0001, 0.0, 0, "first START after power-up and a TAP reset by tms", ready_delay);
      jtag_reset();
      jtag_ir = IR_IDCODE;
      case_end();

      case_begin("mbist_idcode");
      jtag_dr(32, 256'h0, data_out);
      if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE after reset 0x%08x", data_out[31:0]));
      jtag_idcode("IDCODE instruction");
      case_end();

      case_begin("mbist_bypass");
      for (int code = 0; code < 16; code++) begin
        if (code == IR_IDCODE || code == IR_MBIST_CTRL || code == IR_MBIST_STAT) continue;
        jtag_select(code[3:0]);
        jtag_dr(17, 256'h1_a5c3, data_out);
        if (data_out[0] != 1'b0 || data_out[16:1] != 16'ha5c3)
          fail($sformatf("instruction %b: bypass scan gives 0x%05x", code[3:0], data_out[16:0]));
      end
      case_end();

      case_begin("mbist_ctrl_capture");
      mbist_control(4'b0010, captured);
      mbist_control(4'b0000, captured);
      if (captured[1:0] != 2'b10) fail($sformatf("MBIST_CTRL captured %b after writing FAIL_INJECT", captured));
      case_end();

      case_begin("mbist_ctrl_tms_reset");
      for (int length = 6; length >= 5; length--) begin
        mbist_control(4'b0010, captured);
        tap_reset_by_tms(length);
        jtag_dr(32, 256'h0, data_out);
        if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE 0x%08x after tms high for %0d tck cycles", data_out[31:0], length));
        mbist_control(4'b0000, captured);
        if (captured != 4'b0000)
          fail($sformatf("MBIST_CTRL captured %b after FAIL_INJECT 1 and tms high for %0d tck cycles, expected 0000", captured, length));
      end
      case_end();

      // IEEE 1149.1 paths: Capture-DR straight to Exit1-DR, and a shift split by Pause-DR and Exit2-DR
      case_begin("jtag_dr_exit_and_pause_paths");
      jtag_select(IR_IDCODE);
      jtag_dr_no_shift();
      jtag_dr(32, 256'h0, data_out);
      if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE 0x%08x after a DR scan without shift", data_out[31:0]));
      jtag_dr_split(32, 13, 256'h0, data_out);
      if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE 0x%08x from a scan through Pause-DR", data_out[31:0]));
      mbist_control(4'b0010, captured);
      jtag_dr_no_shift();
      mbist_control(4'b0000, captured);
      if (captured[1:0] != 2'b10) fail($sformatf("MBIST_CTRL captured %b after an update without shift of FAIL_INJECT", captured));
      jtag_dr_split(4, 2, 256'h2, data_out);
      if (data_out[1:0] != 2'b00) fail($sformatf("MBIST_CTRL captured %b through Pause-DR, written 00", data_out[1:0]));
      mbist_control(4'b0000, captured);
      if (captured[1:0] != 2'b10) fail($sformatf("MBIST_CTRL captured %b after FAIL_INJECT written through Pause-DR", captured));
      jtag_idcode("IDCODE after the MBIST_CTRL scans");
      case_end();

      earlier_stripe = fresh_stripe(40, 8'ha1);
      update = full_update("before mbist", earlier_stripe, 5);
      push_bursts(plan_bursts(update, PLAN_DRIVE_MAJOR));
      wait_quiet(4000);
      expect_lookup(earlier_stripe, 1, "stripe written before MBIST");

      case_begin("mbist_pass");
      mbist_run(4'b0001, 0, "passing run");
      case_end();

      case_begin("dr9_traffic_after_mbist");
      expect_lookup(earlier_stripe, 0, "stripe written before MBIST, after MBIST");
      traffic_check("after mbist", 3);
      case_end();

      case_begin("mbist_fail_inject");
      mbist_run(4'b0011, 1, "FAIL_INJECT run");
      traffic_check("after failing mbist", 2);
      case_end();

      case_begin("rev5_3_mbist_refused_update_open");
      update = full_update("open during mbist request", fresh_stripe(41, 8'ha2), 5);
      bursts = plan_bursts(update, PLAN_WHOLE_DRIVES);
      host_queue.push_back(bursts[0]);
      wait_host_idle(2000);
      mbist_refused("update open");
      for (int index = 1; index < bursts.size(); index++) host_queue.push_back(bursts[index]);
      wait_quiet(4000);
      case_end();

      case_begin("rev5_3_mbist_refused_egress_held");
      update = full_update("egress held during mbist request", fresh_stripe(42, 8'ha3), 5);
      egress_block = 1;
      push_bursts(plan_bursts(update, PLAN_DRIVE_MAJOR));
      wait_closed(update, 2000);
      cycles(100);
      mbist_refused("egress holds a beat");
      egress_block = 0;
      wait_quiet(4000);
      traffic_check("after refused mbist", 1);
      case_end();

      // request while the tag initialization after a reset runs
      case_begin("mbist_refused_during_tag_init");
      jtag_select(IR_MBIST_CTRL);
      fork
        jtag_dr_pause(4, 256'h1, data_out);
        core_reset(RESET_CYCLES);
      join
      cycles(10);
      jtag_resume();
      if (cycle - release_cycle > INIT_CYCLES - 40) fail("request not made during the tag initialization");
      mbist_refused("tag initialization");
      wait_idle_status(100);
      traffic_check("after refused mbist in init", 1);
      case_end();

      // the power-up state built from the ports: START and FAIL_INJECT written while rst_n holds the core in reset
      case_begin("mbist_power_up_state_tms_reset");
      jtag_select(IR_MBIST_CTRL);
      fork
        core_reset(200);
        begin
          cycles(4);
          jtag_dr(4, 256'h3, data_out);
          if (vif.rst_n !== 1'b0) fail("MBIST_CTRL scan not finished within the core reset");
        end
      join
      wait_init();
      mbist_expect_quiet(4, "START held at 1 through rst_n");
      tap_reset_by_tms(6);
      jtag_dr(32, 256'h0, data_out);
      if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE 0x%08x after tms high for 6 tck cycles", data_out[31:0]));
      mbist_polled_run(4'b0001, ready_delay, 2, "START after START and FAIL_INJECT held through rst_n and a TAP reset by tms",
                       ready_delay);
      traffic_check("after a TAP reset by tms", 1);
      case_end();

      // passing and FAIL_INJECT tests in turn, from the passing test above. Over these four tests one capture
      // falls on rising tck edge 2, 3, 4 and 5 after hi_ready returns.
      case_begin("mbist_done_with_own_status");
      mbist_polled_run(4'b0011, ready_delay, 3, "FAIL_INJECT test after a passing test", ready_delay);
      mbist_polled_run(4'b0001, ready_delay, 4, "passing test after a FAIL_INJECT test", ready_delay);
      mbist_polled_run(4'b0011, ready_delay, 5, "FAIL_INJECT test after a passing test", ready_delay);
      case_end();

      // withdrawals while a test runs, after the FAIL_INJECT test above
      case_begin("mbist_withdrawn_then_new_test");
      mbist_withdrawn_restarted(ready_delay, "START = 0, tms and trst_n during a test, each followed by START = 1");
      traffic_check("after a withdrawn test and a new test", 1);
      case_end();

      case_begin("mbist_withdrawn_by_tms_reset");
      mbist_withdrawn_by_tms(ready_delay, "TAP reset by tms during a test, no new START");
      traffic_check("after a test withdrawn by tms", 1);
      case_end();
      final_checks(0);
    endtask

    // resets
    task reset_first_accesses(string what);
      update_state update;
      logic [31:0] value;
      longint delay;
      update = full_update($sformatf("%s first update", what), fresh_stripe(50, rng.below(256)), 5);
      push_bursts(plan_bursts(update, PLAN_DRIVE_MAJOR));
      csr_read(REG_STATUS, value);
      // the control port works during the tag initialization and reports it
      if ((cycle - release_cycle < INIT_CYCLES) != value[0])
        fail($sformatf("%s: STATUS 0x%08x read %0d cycles after the release", what, value, cycle - release_cycle));
      wait_opened(update, 2000);
      delay = host_first_after_reset - release_cycle;
      if (delay < INIT_CYCLES + 1 || delay > INIT_CYCLES + 24)
        fail($sformatf("%s: first host beat accepted %0d cycles after the release", what, delay));
      info($sformatf("%s: first host beat accepted %0d core cycles after the rst_n release", what, delay));
      wait_finished(update, 4000);
    endtask

    task after_reset_state(string what);
      logic [3:0] states [16];
      csr_expect(REG_STATUS, 32'hffff_ffff, 32'h4, $sformatf("%s: STATUS", what));
      csr_expect(REG_IRQ_STATUS, 32'hffff_ffff, 32'h0, $sformatf("%s: IRQ_STATUS", what));
      csr_expect(REG_ERR_INFO, 32'hffff_ffff, 32'h0, $sformatf("%s: ERR_INFO", what));
      csr_expect(REG_ERR_COUNT, 32'hffff_ffff, 32'h0, $sformatf("%s: ERR_COUNT", what));
      csr_expect(REG_CONFIG, 32'hffff_ffff, 32'h5, $sformatf("%s: CONFIG", what));
      entry_states(states);
      foreach (states[index]) if (states[index] != ENTRY_FREE) fail($sformatf("%s: entry %0d in state %0d", what, index, states[index]));
      check_counters(what);
    endtask

    task test_resets();
      logic [255:0] data_out;
      logic [203:0] status;
      logic [3:0] captured;
      logic [31:0] value;
      update_state update;
      update_state partial;
      bit [31:0] stripes [$];
      bit [31:0] stripe;
      int status_code;
      int offset;
      longint start;
      longint took;

      // power-on with both resets at their minimum length
      case_begin("reset_minimum_both_power_on");
      vif.rst_n = 0;
      vif.trst_n = 0;
      vif.scan_en = 0;
      vif.test_mode = 0;
      vif.scan_in = '0;
      release_cycle = 0;
      bench_started = 1;
      flush_traffic();
      fork
        begin
          #203.7;
          vif.trst_n = 1;
        end
        begin
          repeat (RESET_CYCLES) @(posedge vif.core_clk);
          @(negedge vif.core_clk);
          #1;
          vif.rst_n = 1;
          release_cycle = cycle;
          host_first_after_reset = -1;
        end
      join
      jtag_ir = IR_IDCODE;
      fork
        reset_first_accesses("power-on");
        begin
          jtag_idle(1);
          jtag_dr(32, 256'h0, data_out);
          if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE 0x%08x right after trst_n", data_out[31:0]));
        end
      join
      after_reset_state("power-on");
      jtag_reset();
      case_end();

      case_begin("dr6_rev5_6_rst_alone_after_mbist");
      mbist_control(4'b0001, captured);
      mbist_wait_done(40000, status, took);
      if (!status[2]) fail("MBIST did not pass");
      core_reset(RESET_CYCLES);
      reset_first_accesses("rst_n alone with START held");
      mbist_expect_quiet(40, "rst_n alone with START held");
      mbist_status(status);
      // BUSY follows START until DONE; the core does not answer a request held across its reset
      if (status[0] || !status[1]) fail($sformatf("MBIST_STAT DONE %0d BUSY %0d after rst_n alone", status[0], status[1]));
      mbist_control(4'b0000, captured);
      if (captured[0] != 1'b1) fail("MBIST_CTRL lost START across rst_n");
      core_reset(RESET_CYCLES);
      reset_first_accesses("rst_n alone after START = 0");
      mbist_expect_quiet(30, "rst_n alone after START = 0");
      traffic_check("after rst_n alone", 2);
      case_end();

      case_begin("dr6_rev5_6_trst_alone_during_traffic");
      for (int round = 0; round < 2; round++) begin
        if (round == 1) begin
          mbist_control(4'b0001, captured);
          mbist_wait_done(40000, status, took);
        end
        host_gap_percent = 10;
        egress_ready_percent = 70;
        for (int index = 0; index < 6; index++) begin
          update = full_update($sformatf("trst traffic %0d", index), fresh_stripe(60 + round, index), 5);
          push_bursts(plan_bursts(update, PLAN_DRIVE_MAJOR));
        end
        cycles(150 + rng.below(200));
        tap_reset(2);
        jtag_reset();
        mbist_expect_quiet(20, "trst_n alone during traffic");
        wait_quiet(20000);
        traffic_defaults();
        jtag_dr(32, 256'h0, data_out);
        if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE 0x%08x after trst_n", data_out[31:0]));
        mbist_status(status);
        if (status[1]) fail("MBIST busy after trst_n alone");
      end
      case_end();

      // the acknowledge was high when tck stopped, and falls while the TAP is in reset
      case_begin("dr6_trst_alone_tck_stopped_after_mbist");
      mbist_control(4'b0001, captured);
      mbist_wait_done(40000, status, took);
      if (!status[2]) fail("MBIST did not pass");
      tap_reset_tck_stopped(4);
      jtag_reset();
      jtag_idcode("IDCODE after trst_n with tck stopped");
      mbist_status(status);
      if (status != '0)
        fail($sformatf("MBIST_STAT[23:0] 0x%06x after trst_n alone, expected all 204 bits 0", status[23:0]));
      mbist_expect_quiet(20, "trst_n alone with tck stopped");
      mbist_run(4'b0001, 0, "first test after trst_n with tck stopped");
      traffic_check("after trst_n with tck stopped", 1);
      case_end();

      // reset in mid-traffic: the block starts again from a clean state
      case_begin("dr9_rst_mid_traffic");
      for (int round = 0; round < 3; round++) begin
        stripes.delete();
        egress_ready_percent = 60;
        drive_gap_percent = 20;
        stripe = fresh_stripe(70 + round, 8'hc0);
        update = full_update("finished before reset", stripe, 5);
        push_bursts(plan_bursts(update, PLAN_DRIVE_MAJOR));
        wait_quiet(4000);
        stripes.push_back(stripe);
        for (int index = 0; index < 6; index++) begin
          stripe = fresh_stripe(70 + round, 8'hc1 + index);
          stripes.push_back(stripe);
          if (index % 2 == 0) begin
            update = full_update("in flight full", stripe, 5);
          end else begin
            update = partial_update("in flight partial", stripe, symbol_mask(index % 4, 1) | symbol_mask(1, 3));
            update.hold_deltas = (index == 3);
          end
          push_bursts(plan_bursts(update, PLAN_SHUFFLED));
        end
        cycles(60 + rng.below(500));
        core_reset(RESET_CYCLES);
        traffic_defaults();
        reset_first_accesses("reset mid-traffic");
        after_reset_state("reset mid-traffic");
        foreach (stripes[index]) expect_lookup(stripes[index], 0, "stripe cache after rst_n");
        foreach (stripes[index]) begin
          update = full_update("after reset full", stripes[index], 5);
          push_bursts(plan_bursts(update, PLAN_ROW_MAJOR));
          partial = partial_update("after reset partial", stripes[index], symbol_mask(index % 4, index % 5));
          push_bursts(plan_bursts(partial, PLAN_DRIVE_MAJOR));
        end
        wait_quiet(10000);
        foreach (stripes[index]) check_consistent(stripes[index], 5, "after reset");
      end
      case_end();

      case_begin("reset_rst_minimum_during_axi");
      for (int round = 0; round < 4; round++) begin
        offset = rng.below(10);
        fork
          begin
            if (round % 2 == 0) axi_write(REG_CONFIG, 32'h3, 4'hf, rng.below(3), rng.below(3), 8, status_code);
            else axi_read(REG_ID, 8, value, status_code);
          end
          begin
            repeat (offset) @(posedge vif.ctl_clk);
            core_reset(RESET_CYCLES);
          end
        join
        reset_first_accesses("rst_n during an AXI transfer");
        csr_expect(REG_CONFIG, 32'hffff_ffff, 32'h5, "CONFIG after rst_n during a write");
        csr_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after rst_n during a transfer");
      end
      case_end();

      case_begin("reset_trst_minimum_during_jtag_scan");
      for (int round = 0; round < 4; round++) begin
        jtag_select(IR_MBIST_CTRL);
        start = jtag_steps;
        offset = 1 + rng.below(6);
        fork
          jtag_dr(4, 256'h1, data_out);
          begin
            while (jtag_steps < start + offset) @(posedge vif.tck);
            tap_reset(2);
          end
        join
        jtag_reset();
        mbist_expect_quiet(10, "trst_n during an MBIST_CTRL scan");
        jtag_dr(32, 256'h0, data_out);
        if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE 0x%08x after trst_n in a scan", data_out[31:0]));
      end
      case_end();

      case_begin("reset_both_minimum_during_transfers");
      for (int round = 0; round < 3; round++) begin
        fork
          axi_write(REG_CONFIG, 32'h4, 4'hf, rng.below(3), rng.below(3), 12, status_code);
          begin
            jtag_select(IR_IDCODE);
            jtag_dr(32, 256'h0, data_out);
          end
          begin
            #(500.0 + rng.below(2500));
            fork
              core_reset(RESET_CYCLES);
              tap_reset(2);
            join
          end
        join
        jtag_reset();
        fork
          reset_first_accesses("both resets");
          begin
            jtag_dr(32, 256'h0, data_out);
            if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE 0x%08x after both resets", data_out[31:0]));
          end
        join
        after_reset_state("both resets");
        mbist_expect_quiet(10, "both resets");
      end
      case_end();

      case_begin("reset_rst_during_jtag_scan");
      fork
        begin
          jtag_select(IR_IDCODE);
          jtag_dr(32, 256'h0, data_out);
          if (data_out[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE 0x%08x with rst_n during the scan", data_out[31:0]));
        end
        begin
          #(1500.0 + rng.below(1000));
          core_reset(RESET_CYCLES);
          reset_first_accesses("rst_n during a JTAG scan");
        end
      join
      case_end();

      case_begin("reset_trst_during_axi");
      fork
        begin
          axi_write(REG_CONFIG, 32'h4, 4'hf, 1, 2, 14, status_code);
          if (status_code != 0) fail(axi_error_text);
        end
        begin
          repeat (2) @(posedge vif.ctl_clk);
          tap_reset(2);
        end
      join
      jtag_reset();
      csr_expect(REG_CONFIG, 32'hffff_ffff, 32'h4, "CONFIG written while trst_n was low");
      csr_write(REG_CONFIG, 32'h5);
      case_end();

      case_begin("reset_rst_during_mbist");
      mbist_control(4'b0001, captured);
      cycles(2000);
      csr_read(REG_STATUS, value);
      if (!value[1]) fail("MBIST not running before the reset");
      core_reset(RESET_CYCLES);
      reset_first_accesses("rst_n during MBIST");
      mbist_status(status);
      if (status[0] || !status[1]) fail($sformatf("DONE %0d BUSY %0d after rst_n ended the test", status[0], status[1]));
      mbist_expect_quiet(20, "rst_n during MBIST");
      mbist_control(4'b0000, captured);
      mbist_run(4'b0001, 0, "rerun after rst_n");
      traffic_check("after mbist rerun", 2);
      case_end();

      // test_mode high with scan_en low: the reset synchronizers pass rst_n straight through
      case_begin("reset_test_mode_direct");
      wait_quiet(4000);
      wait_idle_status(100);
      @(negedge vif.core_clk);
      vif.test_mode = 1;
      for (int round = 0; round < 2; round++) begin
        core_reset(RESET_CYCLES);
        reset_first_accesses("rst_n in test_mode");
        after_reset_state("rst_n in test_mode");
        csr_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID in test_mode");
        traffic_check("in test_mode", 2);
        expect_no_error("traffic in test_mode");
      end
      wait_idle_status(100);
      @(negedge vif.core_clk);
      vif.test_mode = 0;
      core_reset(RESET_CYCLES);
      reset_first_accesses("rst_n after test_mode");
      after_reset_state("rst_n after test_mode");
      case_end();
      final_checks(0);
    endtask

    // seeded random mixes
    task test_random();
      update_state open_updates [$];
      host_list open_lists [$];
      int open_next [$];
      bit [31:0] pool [$];
      bit [31:0] stripes [bit [31:0]];
      bit [31:0] stripe;
      bit [19:0] mask;
      update_state update;
      host_list bursts;
      int data_drives;
      int generated;
      int target;
      int max_open;
      int pick;
      int in_set;
      int symbols;
      bit busy;
      bit [7:0] set_value;
      power_on();
      for (int epoch = 0; epoch < 6; epoch++) begin
        data_drives = (epoch == 0) ? 5 : rng.range(2, 5);
        case_begin($sformatf("random_epoch%0d_data_drives%0d", epoch, data_drives));
        set_data_drives(data_drives);
        host_gap_percent = rng.chance(30) ? 0 : rng.range(1, 30);
        drive_gap_percent = rng.range(0, 40);
        egress_ready_percent = rng.chance(30) ? 100 : rng.range(40, 95);
        host_garbage = 1;
        pool.delete();
        stripes.delete();
        for (int set = 0; set < 3; set++) begin
          set_value = rng.next();
          for (int index = 0; index < 5; index++)
            pool.push_back({8'(epoch + 8'h80), 16'(rng.next()), set_value});
        end
        for (int index = 0; index < 3; index++) pool.push_back({8'(epoch + 8'h90), 16'(rng.next()), 8'(rng.next())});
        target = 60;
        generated = 0;
        max_open = rng.range(1, 8);
        open_updates.delete();
        open_lists.delete();
        open_next.delete();
        while (generated < target || open_updates.size() > 0) begin
          if (generated < target && open_updates.size() < max_open && (open_updates.size() == 0 || rng.chance(35))) begin
            stripe = pool[rng.below(pool.size())];
            busy = 0;
            in_set = 0;
            foreach (open_updates[index]) begin
              if (open_updates[index].stripe == stripe) busy = 1;
              if (open_updates[index].stripe[7:0] == stripe[7:0]) in_set++;
            end
            if (!busy && in_set < 4) begin
              if (rng.chance(40)) begin
                update = full_update($sformatf("random %0d", generated), stripe, data_drives);
              end else begin
                mask = '0;
                symbols = rng.range(1, 6);
                for (int index = 0; index < symbols; index++) mask[rng.below(data_drives * 4)] = 1'b1;
                update = partial_update($sformatf("random %0d", generated), stripe, mask);
                update.delta_order = rng.below(3);
              end
              bursts = plan_bursts(update, rng.below(6));
              foreach (bursts[index]) if (rng.chance(10)) bursts[index].gap_before = rng.range(1, 20);
              open_updates.push_back(update);
              open_lists.push_back(bursts);
              open_next.push_back(0);
              stripes[stripe] = stripe;
              generated++;
              continue;
            end
          end
          if (open_updates.size() == 0) continue;
          pick = rng.below(open_updates.size());
          host_queue.push_back(open_lists[pick][open_next[pick]]);
          open_next[pick]++;
          if (open_next[pick] == open_lists[pick].size()) begin
            open_updates.delete(pick);
            open_lists.delete(pick);
            open_next.delete(pick);
          end
        end
        fork
          begin
            while (!host_idle()) begin
              cycles(1);
              if (rng.chance(1)) egress_hold = rng.range(20, 150);
            end
          end
        join
        wait_quiet(100000);
        foreach (stripes[stripe_key]) check_consistent(stripe_key, data_drives, "random");
        check_counters("random epoch");
        expect_no_error("random epoch");
        case_end();
      end
      traffic_defaults();
      set_data_drives(5);
      final_checks(0);
    endtask

    task run();
      if (drive_delay_high > 0) info($sformatf("drive-read header delay %0d to %0d cycles", drive_delay_low, drive_delay_high));
      case (test_name)
        "workload": test_workload();
        "partial": test_partial();
        "lock": test_lock();
        "errors": test_errors();
        "recovery": test_recovery();
        "sregs": test_sregs();
        "axi": test_axi();
        "mbist": test_mbist();
        "resets": test_resets();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      cycles(2);
      report_failures();
    endtask
  endclass

endpackage
