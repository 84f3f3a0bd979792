// RMII PHY model

`timescale 1ns/1ps

module rmii_phy #(
  parameter int PORT = 0
) (
  input  logic       ref_clk,
  output logic [1:0] rxd,
  output logic       crs_dv,
  output logic       rx_er,
  input  logic [1:0] txd,
  input  logic       tx_en
);

  import bench_pkg::*;

  localparam realtime DRIVE_DELAY = 10.0;
  localparam realtime SAMPLE_DELAY = 18.0;
  localparam realtime REF_PERIOD = 20.0;

  int idle_cycles = 1000;
  int frames_sent = 0;


  initial begin
    rxd = '0;
    crs_dv = 1'b0;
    rx_er = 1'b0;
  end

  // Drive one dibit for the next sampling edge
  task automatic drive(input bit [1:0] dibit, input bit valid, input bit error);
    @(posedge ref_clk);
    #(DRIVE_DELAY);
    rxd = dibit;
    crs_dv = valid;
    rx_er = error;
  endtask

  task automatic send(frame f);
    bit [1:0] dibits[$];
    int header_dibit = 32 + 19 * 4 + 3;
    byte unsigned line_bytes[$] = f.data;
    int last = line_bytes.size() - 1;

    // Build preamble, SFD and data
    if (f.corrupt_fcs) line_bytes[last] = line_bytes[last] ^ 8'h01;
    repeat (31) dibits.push_back(2'b01);
    dibits.push_back(2'b11);
    foreach (line_bytes[i])
      for (int k = 0; k < 4; k++) dibits.push_back(line_bytes[i][2*k +: 2]);
    repeat (f.extra_dibits) dibits.push_back(2'b10);

    // Send it, stamping the sampling edges
    foreach (dibits[k]) begin
      bit error = f.error_byte >= 0 && k == 32 + 4 * f.error_byte;
      drive(dibits[k], 1'b1, error);
      if (k == 0) f.t_start = $realtime + REF_PERIOD - DRIVE_DELAY;
      if (k == 31) f.t_sfd = $realtime + REF_PERIOD - DRIVE_DELAY;
      if (k == header_dibit) f.t_header = $realtime + REF_PERIOD - DRIVE_DELAY;
    end
    drive(2'b00, 1'b0, 1'b0);
    f.t_end = $realtime + REF_PERIOD - DRIVE_DELAY;
    f.sent = 1;
    frames_sent++;
  endtask

  // Send queued frames with their gaps
  initial begin
    forever begin
      @(posedge ref_clk);
      if (send_queue[PORT].size() == 0) begin
        sender_busy[PORT] = 0;
        idle_cycles++;
        continue;
      end
      sender_busy[PORT] = 1;
      while (idle_cycles < 4 * send_queue[PORT][0].gap - 1) begin
        @(posedge ref_clk);
        idle_cycles++;
      end
      send(send_queue[PORT].pop_front());
      idle_cycles = 1;
    end
  end

  // Receive frames from the transmitter
  bit [1:0] tx_dibits[$];
  int tx_idle = 1000;
  realtime tx_first = 0.0;
  int frames_received = 0;

  initial begin
    forever begin
      logic enable;
      logic [1:0] dibit;
      realtime sampled_at;

      @(posedge ref_clk);
      #(SAMPLE_DELAY);
      enable = tx_en;
      dibit = txd;
      sampled_at = $realtime + REF_PERIOD - SAMPLE_DELAY;

      if (pins_valid && $isunknown(enable))
        fail($sformatf("port %0d: tx_en is %b", PORT, tx_en));
      if (enable && tx_forbidden[PORT])
        fail($sformatf("port %0d: tx_en high while the port is held in reset", PORT));
      if (pins_valid && !enable && dibit !== 2'b00)
        fail($sformatf("port %0d: txd %b while tx_en is low", PORT, dibit));

      if (enable) begin
        if (tx_dibits.size() == 0) begin
          board.check_gap(PORT, tx_idle, sampled_at);
          tx_first = sampled_at;
        end
        tx_dibits.push_back(dibit);
        tx_idle = 0;
        last_tx_at[PORT] = sampled_at;
      end else begin
        if (tx_dibits.size() > 0) collect(sampled_at);
        if (tx_idle < 1000) tx_idle++;
      end
    end
  end

  // Turn the dibits of one transmission into a frame for the scoreboard
  task automatic collect(realtime ended);
    frame rx = new();
    int preamble = 0;

    rx.egress = PORT;
    rx.t_start = tx_first;
    rx.t_end = ended;
    rx.whole_bytes = tx_dibits.size() % 4 == 0;
    rx.preamble_ok = 0;
    while (preamble < tx_dibits.size() && tx_dibits[preamble] == 2'b01) preamble++;
    if (preamble == 31 && preamble < tx_dibits.size() && tx_dibits[preamble] == 2'b11) begin
      rx.preamble_ok = 1;
      rx.t_sfd = tx_first + REF_PERIOD * preamble;
    end
    for (int i = preamble + 1; i + 3 < tx_dibits.size(); i += 4)
      rx.data.push_back({tx_dibits[i+3], tx_dibits[i+2], tx_dibits[i+1], tx_dibits[i]});
    if (!rx.preamble_ok)
      rx.whole_bytes = 0;
    tx_dibits.delete();
    frames_received++;
    board.receive(rx);
  endtask

endmodule
