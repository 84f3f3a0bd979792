// Host register bank

module reg_bank #(
  parameter int ARRAY_CELLS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             dp_ready,

  input  logic             req_valid,
  input  logic             req_write,
  input  logic [14:0]      req_addr,
  input  logic [31:0]      req_wdata,
  output logic             rsp_valid,
  output logic [31:0]      rsp_rdata,
  output logic             rsp_ok,

  output logic             core_rst_req,
  output logic [3:0]       mac_rst_req,
  input  logic [3:0]       mac_ready,
  output logic [3:0][31:0] default_fwd,

  output logic             cls_wr,
  output logic [5:0]       cls_addr,
  output logic [31:0]      cls_wdata,
  input  logic [31:0]      cls_rdata,

  output logic             fwd_req,
  output logic             fwd_wr,
  output logic [7:0]       fwd_row,
  output logic [31:0]      fwd_wdata,
  input  logic             fwd_ack,
  input  logic [31:0]      fwd_rdata,

  output logic             ctx_req,
  output logic             ctx_wr,
  output logic [9:0]       ctx_addr,
  output logic [31:0]      ctx_wdata,
  input  logic             ctx_ack,
  input  logic [31:0]      ctx_rdata,

  output logic [7:0]       incr_ns,
  output logic [31:0]      incr_frac,
  output logic             time_load,
  output logic [95:0]      time_set,
  output logic [31:0]      sync_out_period,
  input  logic [95:0]      time_now,
  input  logic [63:0]      sync_in_ns,
  input  logic             sync_in_event,

  output logic             droop_enable,
  output logic [15:0]      droop_period,
  output logic [11:0]      droop_thresh,
  input  logic [11:0]      droop_last,
  input  logic [11:0]      droop_min,
  output logic             droop_min_reset,
  input  logic             droop_alarm,

  input  logic [3:0]       ev_rx_frame,
  input  logic [3:0]       ev_rx_bad,
  input  logic [3:0]       ev_rx_drop,
  input  logic [3:0]       ev_tx_frame,
  input  logic [3:0]       ev_tx_drop,
  input  logic [3:0]       ev_tx_underrun,
  input  logic [3:0]       ev_cut_through,

  output logic             irq
);

  // Register addresses
  localparam logic [14:0] ADDR_ID              = 15'h0000;
  localparam logic [14:0] ADDR_CTRL            = 15'h0001;
  localparam logic [14:0] ADDR_STATUS          = 15'h0002;
  localparam logic [14:0] ADDR_IRQ_STATUS      = 15'h0003;
  localparam logic [14:0] ADDR_IRQ_ENABLE      = 15'h0004;
  localparam logic [14:0] ADDR_DEFAULT_FWD     = 15'h0008;
  localparam logic [14:0] ADDR_TIME_NS_LO      = 15'h0010;
  localparam logic [14:0] ADDR_TIME_NS_HI      = 15'h0011;
  localparam logic [14:0] ADDR_TIME_FRAC       = 15'h0012;
  localparam logic [14:0] ADDR_TIME_SET_NS_LO  = 15'h0013;
  localparam logic [14:0] ADDR_TIME_SET_NS_HI  = 15'h0014;
  localparam logic [14:0] ADDR_TIME_SET_FRAC   = 15'h0015;
  localparam logic [14:0] ADDR_TIME_CMD        = 15'h0016;
  localparam logic [14:0] ADDR_INCR_NS         = 15'h0017;
  localparam logic [14:0] ADDR_INCR_FRAC       = 15'h0018;
  localparam logic [14:0] ADDR_SYNC_IN_NS_LO   = 15'h0019;
  localparam logic [14:0] ADDR_SYNC_IN_NS_HI   = 15'h001A;
  localparam logic [14:0] ADDR_SYNC_OUT_PERIOD = 15'h001B;
  localparam logic [14:0] ADDR_DROOP_CTRL      = 15'h0020;
  localparam logic [14:0] ADDR_DROOP_PERIOD    = 15'h0021;
  localparam logic [14:0] ADDR_DROOP_THRESH    = 15'h0022;
  localparam logic [14:0] ADDR_DROOP_LAST      = 15'h0023;
  localparam logic [14:0] ADDR_DROOP_MIN       = 15'h0024;

  localparam logic [7:0] REVISION = 8'h01;
  localparam int COUNTERS = 7;

  typedef enum logic [2:0] {
    IDLE,
    READ_SELECT,
    READ_ANSWER,
    WAIT_FWD,
    WAIT_CTX
  } state_t;

  state_t state_q;

  logic        in_counters;
  logic        in_cls;
  logic        in_fwd;
  logic        in_ctx;
  logic        needs_dp;
  logic        local_write;
  logic [14:0] read_addr_q;
  logic [31:0] register_rdata;
  logic [31:0] register_rdata_q;
  logic [31:0] counter_rdata_q;
  logic        read_counter_q;

  logic        ctrl_core_rst_q;
  logic [3:0]  ctrl_mac_rst_q;
  logic [4:0]  irq_status_q;
  logic [4:0]  irq_enable_q;
  logic [4:0]  irq_events;
  logic        irq_q;
  logic [3:0][31:0] default_fwd_q;
  logic [31:0] snap_ns_hi_q;
  logic [31:0] snap_frac_q;
  logic [31:0] set_ns_lo_q;
  logic [31:0] set_ns_hi_q;
  logic [31:0] set_frac_q;
  logic        time_load_q;
  logic [7:0]  incr_ns_q;
  logic [31:0] incr_frac_q;
  logic [31:0] sync_out_period_q;
  logic        droop_enable_q;
  logic [15:0] droop_period_q;
  logic [11:0] droop_thresh_q;
  logic        droop_min_reset_q;

  logic [3:0][COUNTERS-1:0]       events;
  logic [3:0][COUNTERS-1:0][31:0] counter_q;

  logic        rsp_valid_q;
  logic [31:0] rsp_rdata_q;
  logic        rsp_ok_q;
  logic        fwd_req_q;
  logic        ctx_req_q;

  // Decode regions
  assign in_counters = (req_addr[14:5] == 10'h002) && (req_addr[2:0] != 3'd7);
  assign in_cls      = (req_addr[14:6] == 9'h004) && (req_addr[1:0] != 2'd3);
  assign in_fwd      = (req_addr[14:8] == 7'h10);
  assign in_ctx      = (req_addr[14:10] == 5'h08);

  // Registers that talk to the time-stamp unit answer only while the
  // datapath is out of reset, like the forwarding table and the contexts.
  always_comb begin
    case (req_addr)
      ADDR_TIME_NS_LO, ADDR_TIME_NS_HI, ADDR_TIME_FRAC, ADDR_TIME_CMD,
      ADDR_SYNC_IN_NS_LO, ADDR_SYNC_IN_NS_HI: needs_dp = 1'b1;
      default: needs_dp = 1'b0;
    endcase
  end

  assign local_write = req_valid && req_write && state_q == IDLE && !in_fwd && !in_ctx &&
                       (dp_ready || !needs_dp);

  // Read local registers. A read takes three cycles: the address is registered, the registers and
  // the counters are selected into their own holding registers, and one of the two goes to
  // rsp_rdata. cls_rdata follows req_addr, which the SPI bridge holds until the answer.
  always_comb begin
    register_rdata = '0;
    case (read_addr_q)
      ADDR_ID:              register_rdata = {16'hBE61, 8'(ARRAY_CELLS), REVISION};
      ADDR_CTRL:            register_rdata = {24'd0, ctrl_mac_rst_q, 3'd0, ctrl_core_rst_q};
      ADDR_STATUS:          register_rdata = {24'd0, mac_ready, 3'd0, dp_ready};
      ADDR_IRQ_STATUS:      register_rdata = {27'd0, irq_status_q};
      ADDR_IRQ_ENABLE:      register_rdata = {27'd0, irq_enable_q};
      ADDR_TIME_NS_LO:      register_rdata = time_now[63:32];
      ADDR_TIME_NS_HI:      register_rdata = snap_ns_hi_q;
      ADDR_TIME_FRAC:       register_rdata = snap_frac_q;
      ADDR_TIME_SET_NS_LO:  register_rdata = set_ns_lo_q;
      ADDR_TIME_SET_NS_HI:  register_rdata = set_ns_hi_q;
      ADDR_TIME_SET_FRAC:   register_rdata = set_frac_q;
      ADDR_INCR_NS:         register_rdata = {24'd0, incr_ns_q};
      ADDR_INCR_FRAC:       register_rdata = incr_frac_q;
      ADDR_SYNC_IN_NS_LO:   register_rdata = sync_in_ns[31:0];
      ADDR_SYNC_IN_NS_HI:   register_rdata = sync_in_ns[63:32];
      ADDR_SYNC_OUT_PERIOD: register_rdata = sync_out_period_q;
      ADDR_DROOP_CTRL:      register_rdata = {31'd0, droop_enable_q};
      ADDR_DROOP_PERIOD:    register_rdata = {16'd0, droop_period_q};
      ADDR_DROOP_THRESH:    register_rdata = {20'd0, droop_thresh_q};
      ADDR_DROOP_LAST:      register_rdata = {20'd0, droop_last};
      ADDR_DROOP_MIN:       register_rdata = {20'd0, droop_min};
      default: begin
        if (read_addr_q[14:2] == ADDR_DEFAULT_FWD[14:2]) begin
          register_rdata = default_fwd_q[read_addr_q[1:0]];
        end else if (read_addr_q[14:6] == 9'h004 && read_addr_q[1:0] != 2'd3) begin
          register_rdata = cls_rdata;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (req_valid && state_q == IDLE) begin
      read_addr_q <= req_addr;
    end
    if (state_q == READ_SELECT) begin
      register_rdata_q <= register_rdata;
      counter_rdata_q  <= '0;
      read_counter_q   <= read_addr_q[14:5] == 10'h002 && read_addr_q[2:0] != 3'd7;
      for (int k = 0; k < COUNTERS; k++) begin
        if (read_addr_q[2:0] == 3'(k)) begin
          counter_rdata_q <= counter_q[read_addr_q[4:3]][k];
        end
      end
    end
  end

  // Serve requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      rsp_valid_q <= 1'b0;
      rsp_rdata_q <= '0;
      rsp_ok_q    <= 1'b0;
      fwd_req_q   <= 1'b0;
      ctx_req_q   <= 1'b0;
    end else begin
      rsp_valid_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (req_valid) begin
            if ((in_fwd || in_ctx || needs_dp) && !dp_ready) begin
              rsp_valid_q <= 1'b1;
              rsp_rdata_q <= '0;
              rsp_ok_q    <= 1'b0;
            end else if (in_fwd) begin
              fwd_req_q <= 1'b1;
              state_q   <= WAIT_FWD;
            end else if (in_ctx) begin
              ctx_req_q <= 1'b1;
              state_q   <= WAIT_CTX;
            end else if (req_write) begin
              rsp_valid_q <= 1'b1;
              rsp_rdata_q <= '0;
              rsp_ok_q    <= 1'b1;
            end else begin
              state_q <= READ_SELECT;
            end
          end
        end
        READ_SELECT: state_q <= READ_ANSWER;
        READ_ANSWER: begin
          state_q     <= IDLE;
          rsp_valid_q <= 1'b1;
          rsp_rdata_q <= read_counter_q ? counter_rdata_q : register_rdata_q;
          rsp_ok_q    <= 1'b1;
        end
        WAIT_FWD: begin
          if (!dp_ready || fwd_ack) begin
            fwd_req_q   <= 1'b0;
            state_q     <= IDLE;
            rsp_valid_q <= 1'b1;
            rsp_rdata_q <= (dp_ready && !req_write) ? fwd_rdata : 32'd0;
            rsp_ok_q    <= dp_ready;
          end
        end
        WAIT_CTX: begin
          if (!dp_ready || ctx_ack) begin
            ctx_req_q   <= 1'b0;
            state_q     <= IDLE;
            rsp_valid_q <= 1'b1;
            rsp_rdata_q <= (dp_ready && !req_write) ? ctx_rdata : 32'd0;
            rsp_ok_q    <= dp_ready;
          end
        end
        default: state_q <= IDLE;
      endcase
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_rdata = rsp_rdata_q;
  assign rsp_ok    = rsp_ok_q;

  // Table and context accesses
  assign fwd_req   = fwd_req_q;
  assign fwd_wr    = req_write;
  assign fwd_row   = req_addr[7:0];
  assign fwd_wdata = req_wdata;
  assign ctx_req   = ctx_req_q;
  assign ctx_wr    = req_write;
  assign ctx_addr  = req_addr[9:0];
  assign ctx_wdata = req_wdata;

  // Classifier host port
  assign cls_wr    = local_write && in_cls;
  assign cls_addr  = req_addr[5:0];
  assign cls_wdata = req_wdata;

  // Write control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_core_rst_q   <= 1'b0;
      ctrl_mac_rst_q    <= '0;
      irq_enable_q      <= '0;
      default_fwd_q     <= '0;
      set_ns_lo_q       <= '0;
      set_ns_hi_q       <= '0;
      set_frac_q        <= '0;
      time_load_q       <= 1'b0;
      incr_ns_q         <= 8'd6;
      incr_frac_q       <= 32'hAAAA_AAAB;
      sync_out_period_q <= '0;
      droop_enable_q    <= 1'b0;
      droop_period_q    <= 16'd1000;
      droop_thresh_q    <= '0;
      droop_min_reset_q <= 1'b0;
    end else begin
      time_load_q       <= local_write && req_addr == ADDR_TIME_CMD && req_wdata[0];
      droop_min_reset_q <= local_write && req_addr == ADDR_DROOP_MIN;
      if (local_write) begin
        case (req_addr)
          ADDR_CTRL: begin
            ctrl_core_rst_q <= req_wdata[0];
            ctrl_mac_rst_q  <= req_wdata[7:4];
          end
          ADDR_IRQ_ENABLE:      irq_enable_q <= req_wdata[4:0];
          ADDR_TIME_SET_NS_LO:  set_ns_lo_q <= req_wdata;
          ADDR_TIME_SET_NS_HI:  set_ns_hi_q <= req_wdata;
          ADDR_TIME_SET_FRAC:   set_frac_q <= req_wdata;
          ADDR_INCR_NS:         incr_ns_q <= req_wdata[7:0];
          ADDR_INCR_FRAC:       incr_frac_q <= req_wdata;
          ADDR_SYNC_OUT_PERIOD: sync_out_period_q <= req_wdata;
          ADDR_DROOP_CTRL:      droop_enable_q <= req_wdata[0];
          ADDR_DROOP_PERIOD:    droop_period_q <= req_wdata[15:0];
          ADDR_DROOP_THRESH:    droop_thresh_q <= req_wdata[11:0];
          default: begin
            if (req_addr[14:2] == ADDR_DEFAULT_FWD[14:2]) begin
              default_fwd_q[req_addr[1:0]] <= req_wdata;
            end
          end
        endcase
      end
    end
  end

  // Take the time snapshot on a read of TIME_NS_LO, in the cycle that reads its lower half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ns_hi_q <= '0;
      snap_frac_q  <= '0;
    end else if (state_q == READ_SELECT && read_addr_q == ADDR_TIME_NS_LO) begin
      snap_ns_hi_q <= time_now[95:64];
      snap_frac_q  <= time_now[31:0];
    end
  end

  assign core_rst_req    = ctrl_core_rst_q;
  assign mac_rst_req     = ctrl_mac_rst_q;
  assign default_fwd     = default_fwd_q;
  assign incr_ns         = incr_ns_q;
  assign incr_frac       = incr_frac_q;
  assign time_load       = time_load_q;
  assign time_set        = {set_ns_hi_q, set_ns_lo_q, set_frac_q};
  assign sync_out_period = sync_out_period_q;
  assign droop_enable    = droop_enable_q;
  assign droop_period    = droop_period_q;
  assign droop_thresh    = droop_thresh_q;
  assign droop_min_reset = droop_min_reset_q;

  // Event counters
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      events[p] = {ev_cut_through[p], ev_tx_underrun[p], ev_tx_drop[p], ev_tx_frame[p],
                   ev_rx_drop[p], ev_rx_bad[p], ev_rx_frame[p]};
    end
  end

  // Count events. A host write clears the counter, and an event in the same
  // cycle is lost.
  for (genvar p = 0; p < 4; p++) begin : g_port
    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          counter_q[p][k] <= '0;
        end else if (local_write && in_counters && req_addr[4:3] == 2'(p) &&
                     req_addr[2:0] == 3'(k)) begin
          counter_q[p][k] <= '0;
        end else if (events[p][k]) begin
          counter_q[p][k] <= counter_q[p][k] + 32'd1;
        end
      end
    end
  end

  // Interrupts
  assign irq_events = {|ev_tx_underrun, |ev_tx_drop, |ev_rx_drop, droop_alarm, sync_in_event};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      if (local_write && req_addr == ADDR_IRQ_STATUS) begin
        irq_status_q <= (irq_status_q & ~req_wdata[4:0]) | irq_events;
      end else begin
        irq_status_q <= irq_status_q | irq_events;
      end
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

endmodule
