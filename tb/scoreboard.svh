// Egress scoreboard

class scoreboard;

  // Frames still due at each egress, by ingress port
  frame pending[4][4][$];

  // Reset windows, in which frames may be lost or cut
  realtime window_start[$];
  realtime window_end[$];
  bit [3:0] window_ports[$];
  realtime window_open_start;
  bit [3:0] window_open_ports;
  bit window_open;

  int offered;
  int delivered;
  int excused;
  int cut_by_reset;
  int received[4];
  int early_starts[4];
  int late_starts[4];

  // Cut-through latency in core cycles
  bit check_latency;
  int latency_first = -1;
  int latency_max = -1;
  int latency_count;

  // Correction field error in ns
  real ptp_error_min = 1.0e9;
  real ptp_error_max = -1.0e9;
  int ptp_count;

  // First frame of each ingress that showed the retargeted result
  int first_new[4] = '{-1, -1, -1, -1};
  int old_results;
  int new_results;
  realtime retarget_at;

  // Frames that an overflow may drop
  int lossy_delivered;

  // Frames ended early by a starved transmitter
  int starved;

  function automatic void expect_frame(frame f);
    for (int q = 0; q < 4; q++)
      if (f.mask[q]) begin
        pending[q][f.ingress].push_back(f);
        if (!f.may_drop) offered++;
      end
  endfunction

  function automatic void expect_lossy(frame f);
    f.may_drop = 1;
    expect_frame(f);
  endfunction

  // Forget the overflow frames that never came
  function automatic void drop_lossy();
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < 4; i++)
        for (int j = pending[q][i].size() - 1; j >= 0; j--)
          if (pending[q][i][j].may_drop) pending[q][i].delete(j);
  endfunction

  function automatic void open_window(bit [3:0] ports = 4'hF);
    window_open = 1;
    window_open_ports = ports;
    window_open_start = $realtime;
  endfunction

  function automatic void close_window();
    window_open = 0;
    window_start.push_back(window_open_start);
    window_end.push_back($realtime);
    window_ports.push_back(window_open_ports);
  endfunction

  // Check whether an interval meets a reset window of any of the ports
  function automatic bit in_window(realtime first, realtime last, bit [3:0] ports = 4'hF);
    if (window_open && (window_open_ports & ports) != 0 && last > window_open_start - 1000.0)
      return 1;
    foreach (window_start[i])
      if ((window_ports[i] & ports) != 0 && first < window_end[i] + 1000.0 &&
          last > window_start[i] - 1000.0)
        return 1;
    return 0;
  endfunction

  // A frame may be lost when it was inside the chip during a reset of its ports
  function automatic bit excusable(frame f);
    bit [3:0] ports = f.mask | (4'b1 << f.ingress);
    if (f.may_drop) return 1;
    if (!f.sent) return window_open && (window_open_ports & ports) != 0;
    return in_window(f.t_start, f.t_end + 30000.0, ports);
  endfunction

  // Compare a capture with an expected result, skipping the correction field
  function automatic bit same_bytes(frame f, frame rx, ref byte unsigned expected[$]);
    int skip_from = f.ptp ? f.correction_at() : -1;
    if (rx.data.size() != expected.size() + 4) return 0;
    foreach (expected[i]) begin
      if (i >= skip_from && i < skip_from + 8) continue;
      if (rx.data[i] != expected[i]) return 0;
    end
    return 1;
  endfunction

  // A starved frame leaves with a part of its bytes, then an FCS
  function automatic bit same_start(frame f, frame rx);
    int n = rx.data.size() - 4;
    if (n < 0 || n >= f.out_data.size()) return 0;
    for (int i = 0; i < n; i++) if (rx.data[i] != f.out_data[i]) return 0;
    return 1;
  endfunction

  function automatic int match(frame f, frame rx);
    if (f.starve) return same_start(f, rx) ? 1 : 0;
    if (same_bytes(f, rx, f.out_data)) return 1;
    if (f.alt_data.size() > 0 && same_bytes(f, rx, f.alt_data)) return 2;
    return 0;
  endfunction

  function automatic void receive(frame rx);
    int q = rx.egress;
    received[q]++;
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < pending[q][i].size(); j++) begin
        frame f = pending[q][i][j];
        int result = match(f, rx);
        if (result != 0) begin
          for (int k = 0; k < j; k++) begin
            if (!pending[q][i][0].may_drop) excused++;
            note($sformatf("port %0d: %s lost in a reset", q, pending[q][i][0].describe()));
            pending[q][i].delete(0);
          end
          pending[q][i].delete(0);
          judge(f, rx, result);
          return;
        end
        if (!excusable(f)) break;
      end

    // Accept a frame cut by a reset, never a good-looking stale one
    if (in_window(rx.t_start, rx.t_end) && !fcs_good(rx)) begin
      cut_by_reset++;
      note($sformatf("port %0d: frame of %0d bytes cut by a reset", q, rx.data.size()));
      return;
    end
    fail($sformatf("port %0d: unexpected frame of %0d bytes at %0t (%s), %s", q, rx.data.size(),
                   rx.t_start, fcs_good(rx) ? "good FCS" : "bad FCS", closest(rx)));
  endfunction

  function automatic bit fcs_good(frame rx);
    int n = rx.data.size();
    return rx.whole_bytes && rx.preamble_ok && n >= 4 && crc32(rx.data, n - 4) == fcs_of(rx.data);
  endfunction

  // Describe the first difference against the oldest due frames
  function automatic string closest(frame rx);
    string text = "nothing due";
    for (int i = 0; i < 4; i++)
      if (pending[rx.egress][i].size() > 0) begin
        frame f = pending[rx.egress][i][0];
        int at = -1;
        foreach (f.out_data[k])
          if (at < 0 && (k >= rx.data.size() || rx.data[k] != f.out_data[k])) at = k;
        text = $sformatf("due %s with %0d bytes, first difference at byte %0d", f.describe(),
                         f.out_data.size() + 4, at);
        if (at >= 0 && at < rx.data.size())
          text = {text, $sformatf(" (%02h, expected %02h)", rx.data[at], f.out_data[at])};
      end
    return text;
  endfunction

  function automatic void judge(frame f, frame rx, int result);
    int n = rx.data.size();
    bit [31:0] good_fcs = crc32(rx.data, n - 4);
    bit intact = 1;
    string name = $sformatf("port %0d: %s", rx.egress, f.describe());

    // Check framing and FCS
    if (!rx.preamble_ok || !rx.whole_bytes) begin
      fail($sformatf("%s: bad preamble or partial byte", name));
      intact = 0;
    end
    if (f.starve) starved++;
    if ((f.bad || f.starve) && fcs_of(rx.data) != ~good_fcs) begin
      fail($sformatf("%s: FCS %08h, expected the inverted %08h", name, fcs_of(rx.data), ~good_fcs));
      intact = 0;
    end
    if (!f.bad && !f.starve && fcs_of(rx.data) != good_fcs) begin
      fail($sformatf("%s: FCS %08h, expected %08h", name, fcs_of(rx.data), good_fcs));
      intact = 0;
    end

    if (f.ptp && !check_correction(f, rx, result)) intact = 0;

    // Check the forwarding mode
    if (rx.t_start < f.t_end - 1000.0) early_starts[rx.egress]++;
    if (rx.t_start > f.t_end + 1000.0) late_starts[rx.egress]++;
    if (!f.cut && rx.t_start < f.t_end) begin
      fail($sformatf("%s: store-and-forward frame started before its end", name));
      intact = 0;
    end
    if (f.cut && check_latency) check_cut_through(f, rx, name);

    // Check that a retarget is seen once and for good
    if (f.alt_data.size() > 0) begin
      if (result == 1 && retarget_at > 0 && f.t_header > retarget_at + 2000.0) begin
        fail($sformatf("%s: old context result after the retarget", name));
        intact = 0;
      end
      if (result == 2) begin
        new_results++;
        if (first_new[f.ingress] < 0 || f.id < first_new[f.ingress]) first_new[f.ingress] = f.id;
      end else
        old_results++;
      if (result == 1 && first_new[f.ingress] >= 0 && f.id > first_new[f.ingress]) begin
        fail($sformatf("%s: old context result after frame %0d had the new one", name,
                       first_new[f.ingress]));
        intact = 0;
      end
    end

    f.delivered++;
    if (intact && f.may_drop) lossy_delivered++;
    else if (intact) delivered++;
  endfunction

  function automatic void check_cut_through(frame f, frame rx, string name);
    int latency = int'((rx.t_start - f.t_header) / core_period);
    latency_count++;
    if (latency > latency_max) latency_max = latency;
    if (latency_first < 0) latency_first = latency;
    if (latency != latency_first)
      fail($sformatf("%s: cut-through latency %0d cycles, first frame had %0d", name, latency,
                     latency_first));
    if (latency > CUT_THROUGH_LIMIT)
      fail($sformatf("%s: cut-through latency %0d cycles over %0d", name, latency,
                     CUT_THROUGH_LIMIT));
  endfunction

  // Compare the correction field with the input value plus the residence at the pins
  function automatic bit check_correction(frame f, frame rx, int result);
    int at = f.correction_at();
    bit [63:0] expected_in = 0;
    bit [63:0] seen = 0;
    real residence = (rx.t_sfd - f.t_sfd) * incr_ns / core_period;
    real added;
    real error_ns;
    for (int i = 0; i < 8; i++) begin
      expected_in = {expected_in[55:0], (result == 2) ? f.alt_data[at + i] : f.out_data[at + i]};
      seen = {seen[55:0], rx.data[at + i]};
    end
    added = real'(longint'(seen - expected_in)) / 65536.0;
    error_ns = added - residence;
    ptp_count++;
    if (error_ns < ptp_error_min) ptp_error_min = error_ns;
    if (error_ns > ptp_error_max) ptp_error_max = error_ns;
    if (error_ns > 4.0 * core_period || error_ns < -4.0 * core_period) begin
      fail($sformatf("port %0d: %s: correction added %0.3f ns, residence at the pins %0.3f ns",
                     rx.egress, f.describe(), added, residence));
      return 0;
    end
    return 1;
  endfunction

  function automatic void check_gap(int port, int idle, realtime at);
    if (idle < TX_GAP_CYCLES && !in_window(at - 2000.0, at))
      fail($sformatf("port %0d: gap of %0d cycles before the frame at %0t", port, idle, at));
  endfunction

  function automatic int outstanding();
    int count = 0;
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < 4; i++)
        foreach (pending[q][i][j])
          if (!excusable(pending[q][i][j])) count++;
    return count;
  endfunction

  // Report frames that never came
  function automatic void finish();
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < 4; i++) begin
        foreach (pending[q][i][j]) begin
          if (pending[q][i][j].may_drop) ;
          else if (excusable(pending[q][i][j])) excused++;
          else fail($sformatf("port %0d: %s never sent", q, pending[q][i][j].describe()));
        end
        pending[q][i].delete();
      end
  endfunction

endclass
