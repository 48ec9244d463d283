`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 24;
  localparam int PAIRS = 64;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs held at zero, resets released
  pfs dut (
    .clk              (clk),
    .aclk             (aclk),
    .rst_n            (1'b1),
    .aresetn          (1'b1),
    .fault_in_valid   (1'b0),
    .fault_in_ready   (),
    .fault_in_last    (1'b0),
    .fault_in_data    ('0),
    .replay_out_valid (),
    .replay_out_ready (1'b0),
    .replay_out_last  (),
    .replay_out_data  (),
    .notify_valid     (),
    .notify_data      (),
    .page_req_valid   (),
    .page_req_ready   (1'b0),
    .page_req_data    (),
    .page_rsp_valid   (1'b0),
    .page_rsp_data    ('0),
    .s_axi_awaddr     ('0),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (),
    .s_axi_wdata      ('0),
    .s_axi_wstrb      ('0),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (),
    .s_axi_bresp      (),
    .s_axi_bvalid     (),
    .s_axi_bready     (1'b0),
    .s_axi_araddr     ('0),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (),
    .s_axi_rdata      (),
    .s_axi_rresp      (),
    .s_axi_rvalid     (),
    .s_axi_rready     (1'b0),
    .return_bus_in    ('0),
    .return_bus_out   (),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      aclk = !aclk;
      #0.5;
      clk = 1'b0;
    end
  end

  // chain table, bit 16 set for an aclk chain
  logic [16:0] chain_table [CHAINS];
  int length [CHAINS];
  bit on_aclk [CHAINS];
  int shifts [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  // 1100 pairs, then a single one at a place of its own in every chain
  function automatic bit pattern(int chain, int n);
    if (n < 4 * PAIRS) begin
      return n % 4 < 2;
    end
    return n == 4 * PAIRS + 1 + 3 * chain;
  endfunction

  int clk_edges = 0;
  int aclk_edges = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge aclk) aclk_edges++;

  // out(n) must equal in(n - length), inverted when the length is odd
  task automatic step(int chain, int n);
    bit expected;
    if (n >= length[chain] && n < shifts[chain]) begin
      expected = pattern(chain, n - length[chain]) ^ length[chain][0];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        wrong[chain]++;
        if (first_wrong[chain] < 0) first_wrong[chain] = n;
      end
    end
    scan_in[chain] = pattern(chain, n);
  endtask

  int cycles = 0;
  string table_file;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "scan_flush: no +chains=FILE");
    for (int i = 0; i < CHAINS; i++) chain_table[i] = 'x;
    $readmemh(table_file, chain_table);
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(chain_table[i]) || chain_table[i][15:0] == 0) $fatal(1, "scan_flush: no length for chain %0d", i);
      length[i] = chain_table[i][15:0];
      on_aclk[i] = chain_table[i][16];
      shifts[i] = length[i] + 4 * PAIRS + 3 * CHAINS + 8;
      first_wrong[i] = -1;
      cycles = on_aclk[i] ? (cycles > 2 * shifts[i] ? cycles : 2 * shifts[i]) : (cycles > shifts[i] ? cycles : shifts[i]);
      scan_in[i] = pattern(i, 0);
    end
  end

  always @(negedge clk) begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!on_aclk[i]) begin
        step(i, clk_edges);
      end else if (aclk) begin
        step(i, aclk_edges);
      end
    end
  end

  int failed;
  string clock;
  string inverted;

  initial begin
    #0.1;
    wait (cycles > 0 && clk_edges >= cycles + 2);
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      clock = on_aclk[i] ? "aclk" : "clk";
      if (wrong[i] || checked[i] != shifts[i] - length[i]) begin
        failed++;
        $display("scan_flush: FAIL chain %0d (%0s, %0d flops): %0d of %0d bits wrong, first after %0d shifts", i, clock,
          length[i], wrong[i], checked[i], first_wrong[i]);
      end else begin
        inverted = length[i] % 2 ? ", inverted" : "";
        $display("scan_flush: pass chain %0d (%0s, %0d flops): %0d bits after exactly %0d shifts%0s", i, clock, length[i],
          checked[i], length[i], inverted);
      end
    end
    if (failed) begin
      $display("scan_flush: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan_flush: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
