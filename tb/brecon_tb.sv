// ============================================================================
//  brecon_tb.sv    Brecon-EB top-level self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module brecon_tb;

  // ==========================================================================
  //  Chip pins
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_bx     = 1'b0;
  logic        scan_clk   = 1'b0;
  logic        spi_sclk   = 1'b0;
  logic        spi_cs_n   = 1'b1;
  logic        spi_mosi   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_bx_n   = 1'b0;
  logic        rst_spi_n  = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [31:0] link_d     = 32'h0;
  wire  [15:0] out_d;
  wire         out_frame;
  wire         out_clk;
  wire         spi_miso;

  brecon_chip dut (
    .clk_core   (clk_core),
    .clk_bx     (clk_bx),
    .scan_clk   (scan_clk),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .rst_core_n (rst_core_n),
    .rst_bx_n   (rst_bx_n),
    .rst_spi_n  (rst_spi_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .link_d     (link_d),
    .out_d      (out_d),
    .out_frame  (out_frame),
    .out_clk    (out_clk),
    .spi_miso   (spi_miso)
  );

  // ==========================================================================
  //  Clocks and time
  // ==========================================================================

  real     core_period    = 8.3167;
  real     bx_period      = 24.95;
  bit      core_clock_on  = 1'b1;
  bit      bx_clock_on    = 1'b1;
  longint  core_cycle     = 0;
  longint  bx_count       = 0;
  realtime core_edge_time = -1.0;
  realtime core_edge_step = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.3167;
    forever begin
      #(core_period / 2.0);
      if (core_clock_on)
        clk_core = ~clk_core;
    end
  end

  // The bunch clock starts 3.1 ns after the core clock so that no edges meet
  initial begin
    #(3.1);
    forever begin
      #(bx_period / 2.0);
      if (bx_clock_on)
        clk_bx = ~clk_bx;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (core_edge_time >= 0.0)
      core_edge_step = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  always @(posedge clk_bx)
    bx_count <= bx_count + 1;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ==========================================================================
  //  Failures and random numbers
  // ==========================================================================

  // $error ends a Verilator run at its first call, so failures are printed
  // and counted here and the run still ends on its BENCH FAIL line.
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 60)
      $display("%%Error: %0.1f ns: %s", $realtime, message);
    else if (failures == 61)
      $display("%%Error: further failures not printed");
  endfunction

  function automatic void note(input string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // xorshift32, so that every simulator and netlist run sees the same traffic
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // ==========================================================================
  //  Bench parts
  // ==========================================================================

  `include "brecon_tb_links.svh"
  `include "brecon_tb_output.svh"
  `include "brecon_tb_spi.svh"
  `include "brecon_tb_runs.svh"

  // ==========================================================================
  //  Run selection
  // ==========================================================================

  string   test_name       = "workload";
  real     watchdog_us     = 0.0;
  realtime watchdog_origin = 0.0;
  bit      power_up        = 1'b0;

  initial begin
    int seed;
    int part_start;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ seed;
    verbose  = $test$plusargs("verbose");
    power_up = $test$plusargs("power_up");
    note($sformatf("run %s, clk_core period %0.4f ns", test_name, core_period));

    // A reset that is low from time zero clears nothing in simulation before
    // its domain's first clock edge, and the SPI logic and the scan divider
    // get none in reset. For a run from a random register state the resets
    // and test_mode therefore start high and fall together at 1 ns. While
    // test_mode is high the pad bypasses the core reset synchronizer, so the
    // core reset falls at 1 ns as well.
    if (power_up) begin
      {rst_core_n, rst_bx_n, rst_spi_n, test_mode} = 4'b1111;
      #(1.0);
    end

    // A comma-separated list runs its parts in turn, each from a chip reset
    part_start = 0;
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name.getc(index) == ",") begin
        run_part(test_name.substr(part_start, index - 1));
        part_start = index + 1;
      end

    finish_bench();
  end

  task automatic run_part(input string name);
    watchdog_origin = $realtime;
    if (name != test_name)
      note($sformatf("part %s", name));
    case (name)
      "workload":           run_workload();
      "backlog":            run_backlog();
      "order":              run_order();
      "timeout":            run_timeout();
      "malformed":          run_malformed();
      "reset_core":         run_reset(1'b1, 1'b0, 1'b0);
      "reset_bx":           run_reset(1'b0, 1'b1, 1'b0);
      "reset_spi":          run_reset(1'b0, 1'b0, 1'b1);
      "reset_all":          run_reset(1'b1, 1'b1, 1'b1);
      "spi_regs":           run_spi_regs();
      "test_mode":          run_test_mode();
      "wrap":               run_wrap();
      "absent_return":      run_absent_return();
      "lagging_tile":       run_lagging_tile();
      "restart_empty":      run_restart_empty();
      "absent_meets_start": run_absent_meets_start();
      default:              fail($sformatf("unknown run %s", name));
    endcase
    parts_done++;
  endtask

  // Each part sets its own limit, counted from its start
  initial begin
    forever begin
      #(1000.0);
      if (watchdog_us > 0.0 && $realtime - watchdog_origin > watchdog_us * 1000.0) begin
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  task automatic finish_bench();
    note($sformatf("%0d events, %0d frames, %0d core cycles, %0d failures",
                   events_total, frames_total, core_cycle, failures));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
