// Frame classifier

module classifier
  import beguinet_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,

  input  logic [3:0]       lk_req,
  input  logic [3:0][15:0] lk_ethertype,
  input  logic [3:0][15:0] lk_fid,
  output logic [3:0]       lk_ack,
  output logic             lk_hit,
  output logic [5:0]       lk_context,
  output logic [31:0]      lk_entry,

  output logic             tbl_rd,
  output logic [7:0]       tbl_row,
  input  logic [31:0]      tbl_data,

  input  logic             host_wr,
  input  logic [5:0]       host_addr,
  input  logic [31:0]      host_wdata,
  output logic [31:0]      host_rdata
);

  localparam int ENTRIES = 16;

  // Entries and their shadow words
  logic [ENTRIES-1:0][15:0] ethertype;
  logic [ENTRIES-1:0][15:0] fid_low;
  logic [ENTRIES-1:0][15:0] fid_high;
  logic [ENTRIES-1:0][5:0]  ctx;
  logic [ENTRIES-1:0][7:0]  base;
  logic [ENTRIES-1:0][7:0]  rows;
  logic [ENTRIES-1:0]       enable;
  logic [ENTRIES-1:0][15:0] shadow_ethertype;
  logic [ENTRIES-1:0][31:0] shadow_fid;

  logic [3:0] host_entry;
  logic [1:0] host_word;

  assign host_entry = host_addr[5:2];
  assign host_word  = host_addr[1:0];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_ff @(posedge clk or negedge cfg_rst_n) begin
      if (!cfg_rst_n) begin
        shadow_ethertype[entry] <= '0;
        shadow_fid[entry]       <= '0;
        ethertype[entry]        <= '0;
        fid_low[entry]          <= '0;
        fid_high[entry]         <= '0;
        ctx[entry]          <= '0;
        base[entry]             <= '0;
        rows[entry]             <= '0;
        enable[entry]           <= 1'b0;
      end else if (host_wr && host_entry == 4'(entry)) begin
        case (host_word)
          2'd0: shadow_ethertype[entry] <= host_wdata[15:0];
          2'd1: shadow_fid[entry]       <= host_wdata;
          2'd2: begin
            ethertype[entry] <= shadow_ethertype[entry];
            fid_low[entry]   <= shadow_fid[entry][15:0];
            fid_high[entry]  <= shadow_fid[entry][31:16];
            ctx[entry]   <= host_wdata[5:0];
            base[entry]      <= host_wdata[15:8];
            rows[entry]      <= host_wdata[23:16];
            enable[entry]    <= host_wdata[31];
          end
          default: ;
        endcase
      end
    end
  end

  // Read back the active entry
  always_comb begin
    case (host_word)
      2'd0:    host_rdata = {16'd0, ethertype[host_entry]};
      2'd1:    host_rdata = {fid_high[host_entry], fid_low[host_entry]};
      2'd2:    host_rdata = {enable[host_entry], 7'd0, rows[host_entry], base[host_entry],
                             2'd0, ctx[host_entry]};
      default: host_rdata = '0;
    endcase
  end

  // Take one request a cycle in round robin order. A port stays masked from its grant to its ack,
  // because it holds lk_req until then.
  logic [3:0] waiting;
  logic [3:0] pending;
  logic [3:0] grant;
  logic [1:0] last_grant;
  logic [1:0] next_grant;

  assign waiting = lk_req & ~pending;

  always_comb begin
    grant      = '0;
    next_grant = last_grant;
    for (int offset = 1; offset <= PORTS; offset++) begin
      if (grant == '0 && waiting[2'(last_grant + offset)]) begin
        grant[2'(last_grant + offset)] = 1'b1;
        next_grant = 2'(last_grant + offset);
      end
    end
  end

  // Register the granted key
  logic [15:0] granted_ethertype;
  logic [15:0] granted_fid;
  logic [3:0]  key_port;
  logic [15:0] key_ethertype;
  logic [15:0] key_fid;

  always_comb begin
    granted_ethertype = '0;
    granted_fid       = '0;
    for (int port = 0; port < PORTS; port++) begin
      granted_ethertype |= {16{grant[port]}} & lk_ethertype[port];
      granted_fid       |= {16{grant[port]}} & lk_fid[port];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= '0;
      key_port   <= '0;
    end else begin
      last_grant <= next_grant;
      key_port   <= grant;
    end
  end

  always_ff @(posedge clk) begin
    key_ethertype <= granted_ethertype;
    key_fid       <= granted_fid;
  end

  // Match every entry against the key
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] winner;
  logic               found;

  always_comb begin
    found = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry]  = enable[entry] && ethertype[entry] == key_ethertype
                   && key_fid >= fid_low[entry] && key_fid <= fid_high[entry];
      winner[entry] = match[entry] && !found;
      found         = found || match[entry];
    end
  end

  // Capture the winning entry in the match cycle, so that a commit in the same cycle leaves this
  // lookup on the old entry
  logic [15:0] win_fid_low;
  logic [7:0]  win_base;
  logic [7:0]  win_rows;
  logic [5:0]  win_context;

  always_comb begin
    win_fid_low = '0;
    win_base    = '0;
    win_rows    = '0;
    win_context = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      win_fid_low |= {16{winner[entry]}} & fid_low[entry];
      win_base    |= {8{winner[entry]}} & base[entry];
      win_rows    |= {8{winner[entry]}} & rows[entry];
      win_context |= {6{winner[entry]}} & ctx[entry];
    end
  end

  logic [3:0]  match_port;
  logic        match_hit;
  logic [15:0] match_fid;
  logic [15:0] match_fid_low;
  logic [7:0]  match_base;
  logic [7:0]  match_rows;
  logic [5:0]  match_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_port <= '0;
    end else begin
      match_port <= key_port;
    end
  end

  always_ff @(posedge clk) begin
    match_hit     <= found;
    match_fid     <= key_fid;
    match_fid_low <= win_fid_low;
    match_base    <= win_base;
    match_rows    <= win_rows;
    match_context <= win_context;
  end

  // Compute the forwarding-table row, with the add beside the range check
  logic [15:0] offset;
  logic [7:0]  offset_row;
  logic [7:0]  row;

  assign offset     = match_fid - match_fid_low;
  assign offset_row = match_base + offset[7:0];
  assign row        = offset > 16'(match_rows) ? match_base : offset_row;

  // Read the table and wait for its data
  logic [3:0] read_port;
  logic [3:0] wait_port;
  logic [3:0] data_port;
  logic       read_hit;
  logic       wait_hit;
  logic       data_hit;
  logic [5:0] read_context;
  logic [5:0] wait_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_port <= '0;
      wait_port <= '0;
      data_port <= '0;
      pending   <= '0;
    end else begin
      read_port <= match_port;
      wait_port <= read_port;
      data_port <= wait_port;
      pending   <= (pending | grant) & ~data_port;
    end
  end

  always_ff @(posedge clk) begin
    read_hit     <= match_hit;
    tbl_row      <= row;
    read_context <= match_context;
    wait_hit     <= read_hit;
    wait_context <= read_context;
    data_hit     <= wait_hit;
    lk_context   <= wait_context;
  end

  assign tbl_rd = |read_port && read_hit;

  // Answer the port
  assign lk_ack   = data_port;
  assign lk_hit   = data_hit;
  assign lk_entry = data_hit ? tbl_data : 32'd0;

endmodule
