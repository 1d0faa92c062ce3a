// LLC bank testbench

module llc_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import llc_tb_pkg::*;

  // Clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic trst_n = 0;

  // Strap and test
  logic [7:0]  strap_bank_id = 8'h00;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // TAP
  logic tms = 1;
  logic tdi = 0;
  logic tdo;

  // Mesh
  logic         req_valid = 0;
  logic         req_ready;
  logic [1:0]   req_op = '0;
  logic [7:0]   req_id = '0;
  logic [43:0]  req_addr = '0;
  logic [255:0] req_data = '0;
  logic         rsp_valid;
  logic         rsp_ready = 0;
  logic [7:0]   rsp_id;
  logic         rsp_err;
  logic         rsp_last;
  logic [255:0] rsp_data;

  // Memory controller
  logic         fill_req_valid;
  logic         fill_req_ready = 0;
  logic [2:0]   fill_req_id;
  logic [37:0]  fill_req_addr;
  logic         fill_valid = 0;
  logic         fill_ready;
  logic [2:0]   fill_id = '0;
  logic         fill_last = 0;
  logic [255:0] fill_data = '0;
  logic         fill_err = 0;
  logic         wb_valid;
  logic         wb_ready = 0;
  logic [37:0]  wb_addr;
  logic [255:0] wb_data;
  logic         wb_last;
  logic         wb_err;

  // APB
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  llc_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .bank_id        (strap_bank_id),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_op         (req_op),
    .req_id         (req_id),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_id         (rsp_id),
    .rsp_err        (rsp_err),
    .rsp_last       (rsp_last),
    .rsp_data       (rsp_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_id    (fill_req_id),
    .fill_req_addr  (fill_req_addr),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_id        (fill_id),
    .fill_last      (fill_last),
    .fill_data      (fill_data),
    .fill_err       (fill_err),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_addr        (wb_addr),
    .wb_data        (wb_data),
    .wb_last        (wb_last),
    .wb_err         (wb_err),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq)
  );

  // Run options
  string  test_name = "random";
  int     seed = 1;
  real    period_ns = 0.937;
  int     clk_high_ps = 468;
  int     clk_low_ps = 469;
  longint watchdog_cycles = 200000;

  bit     options_ready = 0;

  // Read the options before any other process starts
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.937;
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    seed_random(seed);
    bank_id = 8'(32'h5A + seed * 16'h25);
    strap_bank_id = bank_id;
    note($sformatf("test %s, seed %0d, clk period %0d ps, bank_id %h", test_name,
                   seed, clk_high_ps + clk_low_ps, bank_id));
    if (!(test_name inside {"workload", "latency", "mbist", "miss", "migrate", "errors", "resets",
                            "apb", "backpressure", "hazards", "random"})) begin
      $display("unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    options_ready = 1;
  end

  // Generate clocks, with the slow clocks at a phase that follows the seed
  initial begin
    wait (options_ready);
    #0.001;
    forever begin
      #(real'(clk_low_ps) / 1000.0) clk = 1;
      #(real'(clk_high_ps) / 1000.0) clk = 0;
    end
  end

  initial begin
    wait (options_ready);
    #(real'((seed * 3137) % 10000) / 1000.0);
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    wait (options_ready);
    #(real'((seed * 7919) % 20000) / 1000.0);
    forever #10.0 tck = ~tck;
  end

  `include "llc_tb_channels.svh"
  `include "llc_tb_host.svh"
  `include "llc_tb_tests_traffic.svh"
  `include "llc_tb_tests_miss.svh"
  `include "llc_tb_tests_errors.svh"
  `include "llc_tb_tests_control.svh"
  `include "llc_tb_tests_resets.svh"

  // Stop a run that hangs
  initial begin
    #1;
    while (cycle < watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: %s did not finish within %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // Start each test from an initial block of its own. Verilator makes one
  // coroutine of everything that a single initial block calls, and the C++
  // compiler takes over twenty minutes on it.
  initial begin
    wait (options_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "mbist") begin
      test_mbist();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "miss") begin
      test_miss();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "migrate") begin
      test_migrate();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "apb") begin
      test_apb();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "hazards") begin
      test_hazards();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end


endmodule
