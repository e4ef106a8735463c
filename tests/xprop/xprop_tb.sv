`timescale 1ns / 1ps

module xprop_tb;

  // doc/interface.rst, Resets: rst_n at least 8 core_clk cycles, trst_n at least two tck cycles
  localparam int RESET_CORE_CYCLES = 8;
  localparam int RESET_TCK_CYCLES = 2;
  localparam int TAG_INIT_CYCLES = 256;
  localparam int SETTLE_CYCLES = 300;
  localparam int CHECK_CYCLES = 100;
  localparam real CORE_PERIOD_NS = 8.333;
  localparam real CORE_LOW_NS = 4.166;
  localparam real TCK_PERIOD_NS = 100.0;
  localparam real LIMIT_NS = 100000.0;

  logic core_clk;
  logic ctl_clk;
  logic tck;
  logic rst_n;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic hi_valid;
  logic hi_ready;
  logic [127:0] hi_data;
  logic [31:0] hi_stripe;
  logic [2:0] hi_drive;
  logic [1:0] hi_row;
  logic [1:0] hi_nsym;
  logic hi_full;
  logic hi_close;
  logic hi_last;

  logic dr_valid;
  logic dr_ready;
  logic [127:0] dr_data;
  logic [31:0] dr_stripe;
  logic [2:0] dr_drive;
  logic [1:0] dr_row;
  logic [1:0] dr_nsym;
  logic dr_last;

  logic eg_valid;
  logic eg_ready;
  logic [127:0] eg_data;
  logic [31:0] eg_stripe;
  logic [2:0] eg_drive;
  logic [1:0] eg_row;
  logic eg_last;
  logic eg_end;

  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic irq;

  spc_top dut (
    .core_clk(core_clk),
    .ctl_clk(ctl_clk),
    .tck(tck),
    .rst_n(rst_n),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hi_valid(hi_valid),
    .hi_ready(hi_ready),
    .hi_data(hi_data),
    .hi_stripe(hi_stripe),
    .hi_drive(hi_drive),
    .hi_row(hi_row),
    .hi_nsym(hi_nsym),
    .hi_full(hi_full),
    .hi_close(hi_close),
    .hi_last(hi_last),
    .dr_valid(dr_valid),
    .dr_ready(dr_ready),
    .dr_data(dr_data),
    .dr_stripe(dr_stripe),
    .dr_drive(dr_drive),
    .dr_row(dr_row),
    .dr_nsym(dr_nsym),
    .dr_last(dr_last),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_stripe(eg_stripe),
    .eg_drive(eg_drive),
    .eg_row(eg_row),
    .eg_last(eg_last),
    .eg_end(eg_end),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq)
  );

  localparam int CONTROL_COUNT = 12;
  localparam int DATA_COUNT = 7;

  string control_name [CONTROL_COUNT] = '{
    "hi_ready", "dr_ready", "eg_valid", "eg_last", "eg_end", "s_axi_awready",
    "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "irq", "tdo"
  };
  string data_name [DATA_COUNT] = '{
    "eg_data", "eg_stripe", "eg_drive", "eg_row", "s_axi_rdata", "s_axi_bresp", "s_axi_rresp"
  };
  string data_valid_name [DATA_COUNT] = '{
    "eg_valid", "eg_valid", "eg_valid", "eg_valid", "s_axi_rvalid", "s_axi_bvalid", "s_axi_rvalid"
  };

  int control_unknown [CONTROL_COUNT];
  real control_first_ns [CONTROL_COUNT];
  logic control_first_value [CONTROL_COUNT];
  int data_unknown_idle [DATA_COUNT];
  int data_unknown_valid [DATA_COUNT];
  real data_first_ns [DATA_COUNT];
  int tdo_high_z;
  int cycle_after_release;
  int hi_ready_first_high;
  int dr_ready_first_high;
  logic checking;
  real check_start_ns;
  real check_end_ns;

  // clocks: ctl_clk is core_clk divided by two, rising edges aligned
  initial begin
    core_clk = 0;
    ctl_clk = 0;
    // halves of 4.166 ns and 4.167 ns keep the period at 8.333 ns on the 1 ps grid
    forever begin
      #(CORE_LOW_NS);
      core_clk = 1;
      ctl_clk = ~ctl_clk;
      #(CORE_PERIOD_NS - CORE_LOW_NS);
      core_clk = 0;
    end
  end

  // tck offset so that no edge meets the trst_n release
  initial begin
    tck = 0;
    #3.7;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // inputs known from time zero, valids low, data zero
  initial begin
    rst_n = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    hi_valid = 0;
    hi_data = '0;
    hi_stripe = '0;
    hi_drive = '0;
    hi_row = '0;
    hi_nsym = '0;
    hi_full = 0;
    hi_close = 0;
    hi_last = 0;
    dr_valid = 0;
    dr_data = '0;
    dr_stripe = '0;
    dr_drive = '0;
    dr_row = '0;
    dr_nsym = '0;
    dr_last = 0;
    eg_ready = 1;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
  end

  // rst_n low for exactly 8 core_clk periods, released on a falling core_clk edge
  initial begin
    #(RESET_CORE_CYCLES * CORE_PERIOD_NS);
    rst_n = 1;
    $display("INFO rst_n released at %0.3f ns after %0d core_clk cycles", $realtime, RESET_CORE_CYCLES);
  end

  // trst_n low for exactly two tck periods
  initial begin
    #(RESET_TCK_CYCLES * TCK_PERIOD_NS);
    trst_n = 1;
    $display("INFO trst_n released at %0.3f ns after %0d tck cycles", $realtime, RESET_TCK_CYCLES);
  end

  // doc/interface.rst, Resets: in reset hi_ready, dr_ready and eg_valid are low and the
  // AXI4-Lite port accepts no transfer; sampled a quarter period before the release
  int reset_failures;

  initial begin
    reset_failures = 0;
    #((RESET_CORE_CYCLES - 0.25) * CORE_PERIOD_NS);
    check_in_reset("hi_ready", hi_ready);
    check_in_reset("dr_ready", dr_ready);
    check_in_reset("eg_valid", eg_valid);
    check_in_reset("s_axi_awready", s_axi_awready);
    check_in_reset("s_axi_wready", s_axi_wready);
    check_in_reset("s_axi_arready", s_axi_arready);
  end

  task automatic check_in_reset(string name, logic value);
    if (value !== 1'b0) begin
      reset_failures++;
      $display("XPROP FAIL %s = %b in reset at %0.3f ns, expected 0", name, value, $realtime);
    end
  endtask

  initial begin
    #(LIMIT_NS);
    $display("XPROP FAIL time-out at %0.3f ns", $realtime);
    $finish;
  end

  initial begin
    cycle_after_release = 0;
    hi_ready_first_high = -1;
    dr_ready_first_high = -1;
    tdo_high_z = 0;
    checking = 0;
    for (int index = 0; index < CONTROL_COUNT; index++) control_unknown[index] = 0;
    for (int index = 0; index < DATA_COUNT; index++) begin
      data_unknown_idle[index] = 0;
      data_unknown_valid[index] = 0;
    end
  end

  function automatic logic control_value(int index);
    case (index)
      0: return hi_ready;
      1: return dr_ready;
      2: return eg_valid;
      3: return eg_last;
      4: return eg_end;
      5: return s_axi_awready;
      6: return s_axi_wready;
      7: return s_axi_bvalid;
      8: return s_axi_arready;
      9: return s_axi_rvalid;
      10: return irq;
      default: return tdo;
    endcase
  endfunction

  function automatic logic data_unknown(int index);
    case (index)
      0: return $isunknown(eg_data);
      1: return $isunknown(eg_stripe);
      2: return $isunknown(eg_drive);
      3: return $isunknown(eg_row);
      4: return $isunknown(s_axi_rdata);
      5: return $isunknown(s_axi_bresp);
      default: return $isunknown(s_axi_rresp);
    endcase
  endfunction

  function automatic logic data_valid(int index);
    case (index)
      0, 1, 2, 3: return eg_valid;
      4, 6: return s_axi_rvalid;
      default: return s_axi_bvalid;
    endcase
  endfunction

  // samples between edges, on the falling core_clk edge
  always @(negedge core_clk) begin
    if (rst_n === 1'b1) begin
      cycle_after_release++;
      if (hi_ready === 1'b1 && hi_ready_first_high < 0) hi_ready_first_high = cycle_after_release;
      if (dr_ready === 1'b1 && dr_ready_first_high < 0) dr_ready_first_high = cycle_after_release;
    end
    if (checking) begin
      if (cycle_after_release == SETTLE_CYCLES + 1) check_start_ns = $realtime;
      for (int index = 0; index < CONTROL_COUNT; index++) begin
        logic value;
        value = control_value(index);
        // tdo: high impedance outside Shift-IR and Shift-DR is allowed by IEEE 1149.1
        if (index == CONTROL_COUNT - 1 && value === 1'bz) begin
          tdo_high_z++;
        end else if (value !== 1'b0 && value !== 1'b1) begin
          if (control_unknown[index] == 0) begin
            control_first_ns[index] = $realtime;
            control_first_value[index] = value;
          end
          control_unknown[index]++;
        end
      end
      for (int index = 0; index < DATA_COUNT; index++) begin
        if (data_unknown(index)) begin
          if (data_unknown_idle[index] + data_unknown_valid[index] == 0) data_first_ns[index] = $realtime;
          if (data_valid(index) === 1'b1) begin
            data_unknown_valid[index]++;
          end else begin
            data_unknown_idle[index]++;
          end
        end
      end
    end
  end

  initial begin
    int failures;
    wait (rst_n === 1'b1);
    wait (cycle_after_release == SETTLE_CYCLES);
    @(posedge core_clk);
    checking = 1;
    wait (cycle_after_release == SETTLE_CYCLES + CHECK_CYCLES);
    checking = 0;
    check_end_ns = $realtime;
    $display("INFO tag initialization: %0d core cycles stated; checks from cycle %0d to %0d after the rst_n release",
             TAG_INIT_CYCLES, SETTLE_CYCLES + 1, SETTLE_CYCLES + CHECK_CYCLES);
    $display("INFO hi_ready first high at cycle %0d, dr_ready at cycle %0d after the rst_n release (-1: never)",
             hi_ready_first_high, dr_ready_first_high);
    $display("INFO tdo high impedance in %0d of %0d samples (accepted)", tdo_high_z, CHECK_CYCLES);
    for (int index = 0; index < DATA_COUNT; index++) begin
      if (data_unknown_idle[index] > 0)
        $display("XPROP NOTE %s unknown in %0d of %0d samples while %s low, first at %0.3f ns", data_name[index],
                 data_unknown_idle[index], CHECK_CYCLES, data_valid_name[index], data_first_ns[index]);
    end
    failures = reset_failures;
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (control_unknown[index] > 0) begin
        failures++;
        $display("XPROP FAIL %s = %b in %0d of %0d samples, first at %0.3f ns", control_name[index],
                 control_first_value[index], control_unknown[index], CHECK_CYCLES, control_first_ns[index]);
      end
    end
    for (int index = 0; index < DATA_COUNT; index++) begin
      if (data_unknown_valid[index] > 0) begin
        failures++;
        $display("XPROP FAIL %s unknown in %0d of %0d samples while %s high, first at %0.3f ns", data_name[index],
                 data_unknown_valid[index], CHECK_CYCLES, data_valid_name[index], data_first_ns[index]);
      end
    end
    if (failures == 0)
      $display("XPROP PASS %0d control outputs are 0 or 1 in %0d of %0d samples, %0.3f ns to %0.3f ns; 6 are 0 in reset",
               CONTROL_COUNT, CHECK_CYCLES, CHECK_CYCLES, check_start_ns, check_end_ns);
    $finish;
  end

endmodule
