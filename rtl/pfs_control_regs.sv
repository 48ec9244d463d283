module pfs_control_regs #(
  parameter int LOOKUP_LANES = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_pending,
  input  logic        aclk,
  input  logic        axi_reset,
  input  logic        test_enable,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        enable,
  output logic [2:0]  engine,
  input  logic [31:0] in_flight,
  output logic [31:0] in_flight_clear_mask,
  input  logic [8:0]  entries_used,
  input  logic [6:0]  slots_used,
  input  logic        response_dropped,
  input  logic        op_replayed,
  input  logic        op_aborted
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] ADDR_CTRL = 10'd0;
  localparam logic [9:0] ADDR_STATUS = 10'd1;
  localparam logic [9:0] ADDR_IN_FLIGHT = 10'd2;
  localparam logic [9:0] ADDR_DROPPED = 10'd3;
  localparam logic [9:0] ADDR_REPLAYED = 10'd4;
  localparam logic [9:0] ADDR_ABORTED = 10'd5;
  localparam logic [9:0] ADDR_CONFIG = 10'd6;

  // aclk domain
  logic        write_ready;
  logic        read_ready;
  logic        pending;
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        slave_idle;
  logic        write_offered;
  logic        request_mapped;
  logic [31:0] read_word;
  logic        unused_byte_offset;

  // clk domain
  logic        core_running;
  logic        core_ok;
  logic        request_seen;
  logic        write_act;
  logic [31:0] strobe_mask;
  logic [31:0] dropped;
  logic [31:0] replayed;
  logic [31:0] aborted;
  logic        dropped_event;
  logic        replayed_event;
  logic        aborted_event;
  logic        aborted_relay;
  logic        counter_reset;

  assign unused_byte_offset = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // core readiness, seen from aclk
  always_ff @(posedge clk) begin
    if (reset) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // core_running trails the reset by a cycle, so even a one-cycle core reset is seen at an aclk edge.
  // an access that the core dropped in reset therefore always ends with SLVERR.
  assign core_ok = !reset && core_running;

  // slave handshakes
  assign slave_idle = !(write_ready || read_ready || pending || s_axi_bvalid || s_axi_rvalid);
  assign write_offered = s_axi_awvalid && s_axi_wvalid;

  // readies rise one cycle after the valids, so they stay registered and a write beats a read offered with it
  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      pending <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      write_ready <= slave_idle && core_ok && write_offered;
      read_ready <= slave_idle && core_ok && !write_offered && s_axi_arvalid;
      pending <= write_ready || read_ready;
      if (write_ready || read_ready) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  // request capture
  always_ff @(posedge aclk) begin
    if (write_ready) begin
      request_write <= 1'b1;
      request_address <= s_axi_awaddr[11:2];
      request_data <= s_axi_wdata;
      request_strobe <= s_axi_wstrb;
    end else if (read_ready) begin
      request_write <= 1'b0;
      request_address <= s_axi_araddr[11:2];
    end
  end

  assign request_mapped = request_address <= ADDR_CONFIG;

  // read mux
  always_comb begin
    case (request_address)
      ADDR_CTRL: read_word = {25'd0, engine, 3'd0, enable};
      ADDR_STATUS: read_word = {9'd0, slots_used, 7'd0, entries_used};
      ADDR_IN_FLIGHT: read_word = in_flight;
      ADDR_DROPPED: read_word = dropped;
      ADDR_REPLAYED: read_word = replayed;
      ADDR_ABORTED: read_word = aborted;
      ADDR_CONFIG: read_word = {29'd0, 3'(LOOKUP_LANES)};
      default: read_word = 32'd0;
    endcase
  end

  // responses
  // the core acts in the first clk cycle after the accept, so the outcome is known one aclk cycle later.
  // read data is sampled straight from the core registers then.
  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      if (pending && request_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= (core_ok && request_mapped) ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (pending && !request_write) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= (core_ok && request_mapped) ? RESP_OKAY : RESP_SLVERR;
        s_axi_rdata <= core_ok ? read_word : 32'd0;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // access crossing
  // pending guards the compare, so the toggle returning to zero under an AXI reset is never taken for an access
  always_ff @(posedge clk) begin
    request_seen <= request_toggle;
  end

  assign write_act = pending && request_write && (request_toggle != request_seen);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      strobe_mask[i] = request_strobe[i / 8];
    end
  end

  // core registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      engine <= 3'd0;
      in_flight_clear_mask <= 32'd0;
    end else begin
      if (write_act && request_address == ADDR_CTRL && request_strobe[0]) begin
        enable <= request_data[0];
        engine <= request_data[6:4];
      end

      if (write_act && request_address == ADDR_IN_FLIGHT) begin
        in_flight_clear_mask <= request_data & strobe_mask;
      end else begin
        in_flight_clear_mask <= 32'd0;
      end
    end
  end

  // event counters
  // the replay events are registered here first, because they come from units across the die and each drives 32
  // counter bits. the drop arrives registered from the page table, which keeps the response compare off this wire.
  // a drop registered in the cycle of the clearing write is kept, so the count restarts at one.
  // the abort event takes two stages, because its first equals the notify valid flop and is merged with it in
  // synthesis, far from the counter.
  assign dropped_event = response_dropped;

  always_ff @(posedge clk) begin
    if (reset) begin
      replayed_event <= 1'b0;
      aborted_relay <= 1'b0;
      aborted_event <= 1'b0;
    end else begin
      replayed_event <= op_replayed;
      aborted_relay <= op_aborted;
      aborted_event <= aborted_relay;
    end
  end

  // the counters clear from a local copy of the core reset, a cycle late, because the reset tree reaches them last
  // and the clear of DROPPED shares their select. nothing reads them in that cycle, since core_ok is still low.
  always_ff @(posedge clk) begin
    counter_reset <= reset;
  end

  // each counter has its own clock gate, enabled by its registered event. an event that selected the increment in
  // front of the flops was merged by synthesis into the increment as its carry in. each counter also counts in two
  // halves, with the carry into the upper half registered as the lower half's all-ones flag, because synthesis maps
  // an increment as a chain.
  logic dropped_write;
  logic dropped_clk;
  logic replayed_clk;
  logic aborted_clk;
  logic dropped_carry;
  logic replayed_carry;
  logic aborted_carry;

  assign dropped_write = write_act && request_address == ADDR_DROPPED;

  pfs_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (counter_reset | dropped_write | dropped_event),
    .test_enable (test_enable),
    .gated_clk   (dropped_clk)
  );

  pfs_clock_gate u_replayed_gate (
    .clk         (clk),
    .enable      (counter_reset | replayed_event),
    .test_enable (test_enable),
    .gated_clk   (replayed_clk)
  );

  pfs_clock_gate u_aborted_gate (
    .clk         (clk),
    .enable      (counter_reset | aborted_event),
    .test_enable (test_enable),
    .gated_clk   (aborted_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (counter_reset) begin
      dropped <= 32'd0;
      dropped_carry <= 1'b0;
    end else if (dropped_write) begin
      dropped <= 32'(dropped_event);
      dropped_carry <= 1'b0;
    end else begin
      dropped[15:0] <= dropped[15:0] + 16'd1;
      dropped[31:16] <= dropped[31:16] + 16'(dropped_carry);
      dropped_carry <= dropped[15:0] == 16'hfffe;
    end
  end

  always_ff @(posedge replayed_clk) begin
    if (counter_reset) begin
      replayed <= 32'd0;
      replayed_carry <= 1'b0;
    end else begin
      replayed[15:0] <= replayed[15:0] + 16'd1;
      replayed[31:16] <= replayed[31:16] + 16'(replayed_carry);
      replayed_carry <= replayed[15:0] == 16'hfffe;
    end
  end

  always_ff @(posedge aborted_clk) begin
    if (counter_reset) begin
      aborted <= 32'd0;
      aborted_carry <= 1'b0;
    end else begin
      aborted[15:0] <= aborted[15:0] + 16'd1;
      aborted[31:16] <= aborted[31:16] + 16'(aborted_carry);
      aborted_carry <= aborted[15:0] == 16'hfffe;
    end
  end

  // checks
  a_dropped_carry: assert property (@(posedge clk) disable iff (counter_reset || reset_pending) dropped_carry == (dropped[15:0] == 16'hffff));
  a_replayed_carry: assert property (@(posedge clk) disable iff (counter_reset || reset_pending) replayed_carry == (replayed[15:0] == 16'hffff));
  a_aborted_carry: assert property (@(posedge clk) disable iff (counter_reset || reset_pending) aborted_carry == (aborted[15:0] == 16'hffff));

endmodule
