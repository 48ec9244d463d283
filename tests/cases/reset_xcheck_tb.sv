`timescale 1ns / 1ps

module reset_xcheck_tb;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  logic         fault_in_valid = 1'b0;
  logic         fault_in_last = 1'b0;
  logic [831:0] fault_in_data = '0;
  logic         replay_out_ready = 1'b0;
  logic         page_req_ready = 1'b0;
  logic         page_rsp_valid = 1'b0;
  logic [15:0]  page_rsp_data = '0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_rready = 1'b0;
  logic [575:0] return_bus_in = '0;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;

  wire          fault_in_ready;
  wire          replay_out_valid;
  wire          replay_out_last;
  wire  [831:0] replay_out_data;
  wire          notify_valid;
  wire  [63:0]  notify_data;
  wire          page_req_valid;
  wire  [55:0]  page_req_data;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  wire  [575:0] return_bus_out;
  wire  [23:0]  scan_out;

`ifdef LOOKUP_LANES
  pfs #(.LOOKUP_LANES(`LOOKUP_LANES)) dut (.*);
`else
  pfs dut (.*);
`endif

  // clocks, aclk rising with every second clk edge
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      aclk = !aclk;
      #0.5;
      clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // data inputs take known random values, valids and readies stay low
  always @(negedge clk) begin
    fault_in_data <= {26{$urandom}};
    return_bus_in <= {18{$urandom}};
    page_rsp_data <= 16'($urandom);
    scan_in <= 24'($urandom);
    if (!aclk) begin
      s_axi_awaddr <= 12'($urandom);
      s_axi_wdata <= $urandom;
      s_axi_wstrb <= 4'($urandom);
      s_axi_araddr <= 12'($urandom);
    end
  end

  // control outputs
  localparam int CONTROLS = 34;
  wire [CONTROLS-1:0] controls = {scan_out, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
    page_req_valid, notify_valid, replay_out_last, replay_out_valid, fault_in_ready};

  function automatic string control_name(int i);
    case (i)
      0: return "fault_in_ready";
      1: return "replay_out_valid";
      2: return "replay_out_last";
      3: return "notify_valid";
      4: return "page_req_valid";
      5: return "s_axi_awready";
      6: return "s_axi_wready";
      7: return "s_axi_bvalid";
      8: return "s_axi_arready";
      9: return "s_axi_rvalid";
      default: return $sformatf("scan_out[%0d]", i - 10);
    endcase
  endfunction

  bit checking = 0;
  string phase = "";
  int samples = 0;
  int unknown = 0;
  int phase_unknown = 0;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          unknown++;
          phase_unknown++;
          if (unknown <= 12) begin
            $display("reset_xcheck: cycle %0d (%s): %s is %b", cycle, phase, control_name(i), controls[i]);
          end
        end
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic end_phase(int first);
    $display("reset_xcheck: %-22s cycles %4d to %4d, %0d unknown control bits", phase, first, cycle, phase_unknown);
    phase_unknown = 0;
  endtask

  int first;

  initial begin
    // both resets from time zero
    wait_cycles(10);
    phase = "both resets";
    first = cycle;
    checking = 1;
    wait_cycles(6);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_cycles(200);
    end_phase(first);

    // core reset alone
    phase = "core reset alone";
    first = cycle;
    rst_n = 1'b0;
    wait_cycles(7);
    rst_n = 1'b1;
    wait_cycles(200);
    end_phase(first);

    // axi reset alone
    phase = "axi reset alone";
    first = cycle;
    aresetn = 1'b0;
    wait_cycles(8);
    aresetn = 1'b1;
    wait_cycles(200);
    end_phase(first);

    if (samples == 0) begin
      $display("reset_xcheck: FAIL, no sample was taken");
    end else if (unknown) begin
      $display("reset_xcheck: FAIL, %0d unknown control bits in %0d cycles", unknown, samples);
    end else begin
      $display("reset_xcheck: PASS, %0d control outputs known in all %0d cycles", CONTROLS, samples);
    end
    $finish;
  end

endmodule
