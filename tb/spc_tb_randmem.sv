package spc_tb_randmem_pkg;

  // splitmix64 step
  function automatic longint unsigned mix(input longint unsigned value);
    longint unsigned z;
    z = value + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  // one stream per array: run seed and instance path
  function automatic longint unsigned array_seed(input string path, input int seed);
    longint unsigned hash;
    hash = 64'hcbf29ce484222325;
    for (int index = 0; index < path.len(); index++) begin
      hash = (hash ^ longint'(path[index])) * 64'h100000001b3;
    end
    return mix(hash ^ longint'(unsigned'(seed)));
  endfunction

endpackage

// tag ways: the single-port core model of RM_IHPSG13_1P_256x64_c2_bm_bist
module spc_tb_randmem_1p #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 256
) ();
  import spc_tb_randmem_pkg::*;

  string path;
  int seed;
  longint unsigned state;
  longint unsigned checksum;
  int nonzero;

  task automatic fill(input string label);
    checksum = 0;
    nonzero = 0;
    for (int address = 0; address < DEPTH; address++) begin
      if (SRAM_1P_behavioral_bm_bist.memory[address] != '0) nonzero++;
      state = mix(state);
      SRAM_1P_behavioral_bm_bist.memory[address] = WIDTH'(state);
      checksum = mix(checksum ^ 64'(SRAM_1P_behavioral_bm_bist.memory[address]));
    end
    $display("RANDMEM %s %s %0dx%0d seed %0d checksum %016h at %0t, %0d words nonzero before", label, path, DEPTH, WIDTH, seed,
             checksum, $time, nonzero);
  endtask

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("randmem_seed=%d", seed)) begin
      state = array_seed(path, seed);
      fill("fill");

      // bad input: the tag content is replaced once the initialization has ended
      if ($test$plusargs("randmem_late_tag")) begin
        wait (spc_tb.bus.rst_n === 1'b1);
        wait (spc_tb.bus.hi_ready === 1'b1);
        fill("late");
      end
    end
  end

endmodule

// p and q scratch: the two-port core model of the 256x32 and 512x32 macros
module spc_tb_randmem_2p #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512
) ();
  import spc_tb_randmem_pkg::*;

  int seed;
  longint unsigned state;
  longint unsigned checksum;
  int nonzero;

  initial begin
    if ($value$plusargs("randmem_seed=%d", seed)) begin
      state = array_seed($sformatf("%m"), seed);
      checksum = 0;
      nonzero = 0;
      for (int address = 0; address < DEPTH; address++) begin
        if (SRAM_2P_behavioral_bm_bist.mem_arr[address] != '0) nonzero++;
        state = mix(state);
        SRAM_2P_behavioral_bm_bist.mem_arr[address] = WIDTH'(state);
        checksum = mix(checksum ^ 64'(SRAM_2P_behavioral_bm_bist.mem_arr[address]));
      end
      $display("RANDMEM fill %m %0dx%0d seed %0d checksum %016h at %0t, %0d words nonzero before", DEPTH, WIDTH, seed,
               checksum, $time, nonzero);
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist spc_tb_randmem_1p #(.WIDTH(P_DATA_WIDTH), .DEPTH(2 ** P_ADDR_WIDTH)) u_randmem ();
bind SRAM_2P_behavioral_bm_bist spc_tb_randmem_2p #(.WIDTH(P_DATA_WIDTH), .DEPTH(P_ADDR_COUNT)) u_randmem ();
