// -----------------------------------------------------------------------------
// dsc_channel_tb.sv  Self-checking testbench on the partition's ports
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module dsc_channel_tb;

  import dsc_pkg::*;

  localparam int      MAX_CYCLES  = 32768;
  localparam int      INFO_WORDS  = 16;
  localparam int      STIMULUS_W  = 128 + NCO_REF_W;
  localparam int      EXPECTED_W  = 128;
  localparam int      PORT_LAYOUT = 32'h5041_5254;
  localparam realtime DRIVE_DELAY = 0.1;

  // ===========================================================================
  // Pins
  // ===========================================================================

  real                   period_ns = 0.941;
  logic                  clk       = 1'b0;
  logic                  rst_n     = 1'b0;
  logic [SAMPLES_W-1:0]  adc_sample = '0;
  logic                  adc_valid  = 1'b0;
  logic [DITHER_W-1:0]   adc_dither;
  logic [SER_W-1:0]      ser_data;
  logic                  ser_valid;
  logic [NCO_REF_W-1:0]  nco_ref    = '0;
  logic                  reg_req    = 1'b0;
  logic                  reg_write  = 1'b0;
  logic [REG_ADDR_W-1:0] reg_addr   = '0;
  logic [REG_DATA_W-1:0] reg_wdata  = '0;
  logic                  reg_ack;
  logic [REG_DATA_W-1:0] reg_rdata;
  logic [3:0]            scan_out;

  dsc_channel dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_sample (adc_sample),
    .adc_valid  (adc_valid),
    .adc_dither (adc_dither),
    .ser_data   (ser_data),
    .ser_valid  (ser_valid),
    .nco_ref    (nco_ref),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  logic [STIMULUS_W-1:0] stimulus [MAX_CYCLES];
  logic [EXPECTED_W-1:0] expected [MAX_CYCLES];
  logic [31:0]           info     [INFO_WORDS];

  string test_name   = "";
  int    cycle_count = 0;
  int    cycle       = 0;
  int    checked     = 0;
  int    answers     = 0;

  task automatic fail(string message);
    $display("BENCH FAIL %s: %s (cycle %0d, time %0t)", test_name, message, cycle, $realtime);
    $finish;
  endtask

  task automatic load_vectors();
    string directory;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    directory = {"build/vectors/", test_name, "/"};
    for (int index = 0; index < INFO_WORDS; index++) begin
      info[index] = '0;
    end
    $readmemh({directory, "info.hex"}, info);
    if (info[2] != PORT_LAYOUT || info[0] == 0 || info[0] > MAX_CYCLES) begin
      fail($sformatf("no partition vectors in %s (make vectors)", directory));
    end else if (int'(info[1]) != N_SPUR) begin
      fail($sformatf("vectors in %s are for N_SPUR %0d, the design has %0d (make vectors)",
                     directory, info[1], N_SPUR));
    end else begin
      cycle_count = int'(info[0]);
      $readmemh({directory, "stimulus.hex"}, stimulus, 0, cycle_count - 1);
      $readmemh({directory, "expected.hex"}, expected, 0, cycle_count - 1);
    end
  endtask

  // ===========================================================================
  // Drive and compare
  // ===========================================================================

  task automatic drive(int index);
    logic [STIMULUS_W-1:0] word;
    word       = stimulus[index];
    adc_sample = word[55:0];
    adc_valid  = word[56];
    rst_n      = word[57];
    reg_req    = word[58];
    reg_write  = word[59];
    reg_addr   = word[65:60];
    reg_wdata  = word[97:66];
    nco_ref    = word[128 +: NCO_REF_W];
  endtask

  // Outputs are compared in every cycle once the first reset has acted
  task automatic compare(int index);
    logic [EXPECTED_W-1:0] want;
    want = expected[index];
    if (!want[82]) begin
      return;
    end
    checked++;
    if (reg_ack === 1'b1) begin
      answers++;
    end
    if (ser_data !== want[63:0] || adc_dither !== want[79:64] || ser_valid !== want[80]) begin
      fail($sformatf("samples: dither %h valid %b data %h, expected %h %b %h", adc_dither, ser_valid,
                     ser_data, want[79:64], want[80], want[63:0]));
    end
    if (reg_ack !== want[81] || reg_rdata !== want[127:96]) begin
      fail($sformatf("register bus: ack %b rdata %h, expected %b %h", reg_ack, reg_rdata, want[81],
                     want[127:96]));
    end
    if (scan_out !== 4'b0) begin
      fail($sformatf("scan_out %b outside the shift mode", scan_out));
    end
  endtask

  // ===========================================================================
  // Clock, sequence and watchdog
  // ===========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    load_vectors();
    $display("run %s: %0d cycles on the partition ports", test_name, cycle_count);
    drive(0);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * (cycle_count + 100) * 2.0);
        fail("watchdog");
      end
    join_none

    forever begin
      @(posedge clk);
      cycle++;
      if (cycle == cycle_count) begin
        if (checked < cycle_count - 2 || answers == 0) begin
          fail($sformatf("%0d cycles compared, %0d answers", checked, answers));
        end
        $display("run %s complete: %0d cycles compared, %0d register answers", test_name, checked, answers);
        $display("BENCH PASS");
        $finish;
      end
      #(DRIVE_DELAY);
      drive(cycle);
      @(negedge clk);
      compare(cycle);
    end
  end

endmodule
