// Frame buffer

module frame_buffer #(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             fb_open,
  input  logic [3:0]       fb_readers,
  input  logic             fb_write,
  input  logic [31:0]      fb_data,
  input  logic             fb_last,
  input  logic [2:0]       fb_bytes,
  input  logic             fb_bad,
  output logic             fb_room,
  output logic             fb_final,
  output logic [3:0]       fb_slot,

  input  logic [3:0]       rd_open,
  input  logic [3:0][1:0]  rd_src,
  input  logic [3:0][3:0]  rd_slot,
  input  logic [3:0]       rd_ready,
  input  logic [3:0]       rd_release,
  input  logic [3:0][1:0]  rd_release_src,
  input  logic [3:0][3:0]  rd_release_slot,
  output logic [15:0]      slot_done,
  output logic [15:0]      slot_bad,

  output logic             rd_valid,
  output logic [1:0]       rd_dest,
  output logic [31:0]      rd_data,
  output logic             rd_last,
  output logic [2:0]       rd_bytes,
  output logic             rd_bad
);

  localparam int SLOTS = 16;
  localparam int READERS = 4;
  localparam logic [9:0] RING_WORDS = 10'd512;
  localparam logic [9:0] ROOM_WORDS = 10'd16;

  // Ring and slots
  logic [9:0]                     write_ptr_q;
  logic [9:0]                     free_ptr_q;
  logic [9:0]                     used;
  logic [4:0]                     slot_head_q;
  logic [4:0]                     slot_tail_q;
  logic [3:0]                     slot_current;
  logic [3:0]                     slot_oldest;
  logic                           slot_free;
  logic [SLOTS-1:0][9:0]          slot_start_q;
  logic [SLOTS-1:0][9:0]          slot_end_q;
  logic [SLOTS-1:0][2:0]          slot_bytes_q;
  logic [SLOTS-1:0]               slot_done_q;
  logic [SLOTS-1:0]               slot_bad_q;
  logic [SLOTS-1:0][READERS-1:0]  slot_readers_q;
  logic [SLOTS-1:0][READERS-1:0]  slot_clear;

  // Readers
  logic [READERS-1:0]             reader_active_q;
  logic [READERS-1:0][3:0]        reader_slot_q;
  logic [READERS-1:0][9:0]        reader_ptr_q;
  logic [READERS-1:0]             reader_open;
  logic [READERS-1:0]             reader_want;
  logic [READERS-1:0]             reader_last;
  logic [READERS-1:0]             grant;
  logic [1:0]                     grant_index;
  logic [1:0]                     last_grant_q;
  logic                           read_issue;
  logic [8:0]                     read_ptr;

  // Read pipeline, aligned with the SRAM output register
  logic [2:0]                     pipe_valid_q;
  logic [2:0][1:0]                pipe_dest_q;
  logic [2:0]                     pipe_last_q;
  logic [2:0][2:0]                pipe_bytes_q;
  logic [2:0]                     pipe_bad_q;
  logic [2:0]                     pipe_high_q;

  // SRAM ports
  logic                           ram_lo_cs;
  logic                           ram_hi_cs;
  logic [7:0]                     ram_addr;
  logic                           ram_lo_cs_q;
  logic                           ram_hi_cs_q;
  logic                           ram_we_q;
  logic [7:0]                     ram_addr_q;
  logic [31:0]                    ram_wdata_q;
  logic [31:0]                    ram_lo_rdata;
  logic [31:0]                    ram_hi_rdata;

  // Report room to ingress
  assign used         = write_ptr_q - free_ptr_q;
  assign slot_current = slot_tail_q[3:0] - 4'd1;
  assign slot_oldest  = slot_head_q[3:0];
  assign fb_room      = used <= RING_WORDS - ROOM_WORDS && slot_tail_q - slot_head_q != 5'(SLOTS);
  assign fb_final     = used == RING_WORDS - 10'd1;
  assign fb_slot      = slot_tail_q[3:0];
  assign slot_done    = slot_done_q;
  assign slot_bad     = slot_bad_q;

  // Free the oldest slot once every reader is done with it
  assign slot_free = slot_head_q != slot_tail_q && slot_done_q[slot_oldest]
                     && slot_readers_q[slot_oldest] == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      free_ptr_q  <= '0;
      slot_head_q <= '0;
      slot_tail_q <= '0;
      slot_done_q <= '0;
      slot_bad_q  <= '0;
    end else begin
      if (fb_write) begin
        write_ptr_q <= write_ptr_q + 10'd1;
      end
      if (fb_open) begin
        slot_tail_q <= slot_tail_q + 5'd1;
      end
      if (fb_write && fb_last) begin
        slot_done_q[slot_current] <= 1'b1;
        slot_bad_q[slot_current]  <= fb_bad;
      end
      if (slot_free) begin
        free_ptr_q                <= slot_end_q[slot_oldest];
        slot_head_q               <= slot_head_q + 5'd1;
        slot_done_q[slot_oldest]  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fb_open) begin
      slot_start_q[fb_slot] <= write_ptr_q;
    end
    if (fb_write && fb_last) begin
      slot_end_q[slot_current]   <= write_ptr_q + 10'd1;
      slot_bytes_q[slot_current] <= fb_bytes;
    end
  end

  // Track which readers still need each slot
  always_comb begin
    slot_clear = '0;
    for (int reader = 0; reader < READERS; reader++) begin
      if (rd_release[reader] && rd_release_src[reader] == 2'(PORT)) begin
        slot_clear[rd_release_slot[reader]][reader] = 1'b1;
      end
      if (grant[reader] && reader_last[reader]) begin
        slot_clear[reader_slot_q[reader]][reader] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_readers_q <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (fb_open && fb_slot == 4'(slot)) begin
          slot_readers_q[slot] <= fb_readers;
        end else if (slot_clear[slot] != '0) begin
          slot_readers_q[slot] <= slot_readers_q[slot] & ~slot_clear[slot];
        end
      end
    end
  end

  // Find the readers with a word to take
  always_comb begin
    for (int reader = 0; reader < READERS; reader++) begin
      reader_open[reader] = rd_open[reader] && rd_src[reader] == 2'(PORT);
      if (slot_done_q[reader_slot_q[reader]]) begin
        reader_want[reader] = reader_ptr_q[reader] != slot_end_q[reader_slot_q[reader]];
      end else begin
        reader_want[reader] = reader_ptr_q[reader] != write_ptr_q;
      end
      reader_want[reader] = reader_want[reader] && reader_active_q[reader] && rd_ready[reader];
      reader_last[reader] = slot_done_q[reader_slot_q[reader]]
                            && reader_ptr_q[reader] + 10'd1 == slot_end_q[reader_slot_q[reader]];
    end
  end

  // Serve the readers in round robin, after the write
  always_comb begin
    grant       = '0;
    grant_index = last_grant_q;
    if (!fb_write) begin
      for (int step = 1; step <= READERS; step++) begin
        if (grant == '0 && reader_want[2'(last_grant_q + 2'(step))]) begin
          grant_index        = 2'(last_grant_q + 2'(step));
          grant[grant_index] = 1'b1;
        end
      end
    end
  end

  assign read_issue = grant != '0;
  assign read_ptr   = reader_ptr_q[grant_index][8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_active_q <= '0;
      last_grant_q    <= '0;
    end else begin
      if (read_issue) begin
        last_grant_q <= grant_index;
      end
      for (int reader = 0; reader < READERS; reader++) begin
        if (reader_open[reader]) begin
          reader_active_q[reader] <= 1'b1;
        end else if (grant[reader] && reader_last[reader]) begin
          reader_active_q[reader] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int reader = 0; reader < READERS; reader++) begin
      if (reader_open[reader]) begin
        reader_slot_q[reader] <= rd_slot[reader];
        reader_ptr_q[reader]  <= slot_start_q[rd_slot[reader]];
      end else if (grant[reader]) begin
        reader_ptr_q[reader] <= reader_ptr_q[reader] + 10'd1;
      end
    end
  end

  // Carry the word flags beside the SRAM read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[1:0], read_issue};
    end
  end

  // Load each stage only behind a valid word
  always_ff @(posedge clk) begin
    if (read_issue) begin
      pipe_dest_q[0]  <= grant_index;
      pipe_last_q[0]  <= reader_last[grant_index];
      pipe_bytes_q[0] <= slot_bytes_q[reader_slot_q[grant_index]];
      pipe_bad_q[0]   <= slot_bad_q[reader_slot_q[grant_index]];
      pipe_high_q[0]  <= read_ptr[8];
    end
    for (int stage = 1; stage < 3; stage++) begin
      if (pipe_valid_q[stage-1]) begin
        pipe_dest_q[stage]  <= pipe_dest_q[stage-1];
        pipe_last_q[stage]  <= pipe_last_q[stage-1];
        pipe_bytes_q[stage] <= pipe_bytes_q[stage-1];
        pipe_bad_q[stage]   <= pipe_bad_q[stage-1];
        pipe_high_q[stage]  <= pipe_high_q[stage-1];
      end
    end
  end

  // Split the ring over the two SRAMs
  assign ram_lo_cs = fb_write ? !write_ptr_q[8] : read_issue && !read_ptr[8];
  assign ram_hi_cs = fb_write ? write_ptr_q[8] : read_issue && read_ptr[8];
  assign ram_addr  = fb_write ? write_ptr_q[7:0] : read_ptr[7:0];

  // Drive the SRAM pins from registers. The macro's setup times leave too little of the cycle for
  // the write and read arbitration, so every access reaches the SRAM one cycle after its grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_lo_cs_q <= 1'b0;
      ram_hi_cs_q <= 1'b0;
    end else begin
      ram_lo_cs_q <= ram_lo_cs;
      ram_hi_cs_q <= ram_hi_cs;
    end
  end

  always_ff @(posedge clk) begin
    ram_we_q   <= fb_write;
    ram_addr_q <= ram_addr;
  end

  // Load the write data only for a write, since the SRAM reads it at no other access
  always_ff @(posedge clk) begin
    if (fb_write) begin
      ram_wdata_q <= fb_data;
    end
  end

  sram_256x32 u_ram_lo (
    .clk      (clk),
    .test_mode(test_mode),
    .cs       (ram_lo_cs_q),
    .we       (ram_we_q),
    .addr     (ram_addr_q),
    .wdata    (ram_wdata_q),
    .wmask    ('1),
    .rdata    (ram_lo_rdata)
  );

  sram_256x32 u_ram_hi (
    .clk      (clk),
    .test_mode(test_mode),
    .cs       (ram_hi_cs_q),
    .we       (ram_we_q),
    .addr     (ram_addr_q),
    .wdata    (ram_wdata_q),
    .wmask    ('1),
    .rdata    (ram_hi_rdata)
  );

  assign rd_valid = pipe_valid_q[2];
  assign rd_dest  = pipe_dest_q[2];
  assign rd_data  = pipe_high_q[2] ? ram_hi_rdata : ram_lo_rdata;
  assign rd_last  = pipe_last_q[2];
  assign rd_bytes = pipe_bytes_q[2];
  assign rd_bad   = pipe_bad_q[2];

endmodule
