// Ethernet frame with its expected result

class frame;

  // Wire content at ingress, FCS included
  int ingress;
  int id;
  byte unsigned data[$];
  int gap = 12;
  int error_byte = -1;
  int extra_dibits;
  bit corrupt_fcs;

  // Expected result at egress
  bit [3:0] mask;
  bit cut;
  bit bad;
  bit ptp;
  byte unsigned out_data[$];
  byte unsigned alt_data[$];
  bit may_drop;
  bit starve;
  int delivered;

  // Pin times of a sent frame: first preamble dibit, last SFD dibit,
  // last dibit of byte 19 and the first edge with crs_dv low
  realtime t_start;
  realtime t_sfd;
  realtime t_header;
  realtime t_end;
  bit sent;

  // Capture at egress
  int egress;
  bit whole_bytes = 1;
  bit preamble_ok = 1;

  // Check the PTP event rule on the frame bytes
  function automatic bit is_ptp_event();
    int type_at = 12;
    if (data.size() < 24) return 0;
    if (data[12] == 8'h81 && data[13] == 8'h00) type_at = 16;
    return data[type_at] == 8'h88 && data[type_at+1] == 8'hF7 && data[type_at+2][3:0] <= 3;
  endfunction

  // Byte offset of the correction field
  function automatic int correction_at();
    return (data[12] == 8'h81 && data[13] == 8'h00) ? 26 : 22;
  endfunction

  function automatic string describe();
    return $sformatf("frame %0d (ingress %0d, %0d bytes)", id, ingress, data.size());
  endfunction

endclass
