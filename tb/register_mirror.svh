// Mirror of the classifier and forwarding registers

class register_mirror;

  bit [31:0] default_fwd[4];
  bit [31:0] fwd[256];
  bit [15:0] ethertype[16];
  bit [31:0] fid[16];
  bit [31:0] cfg[16];
  bit [15:0] shadow_ethertype[16];
  bit [31:0] shadow_fid[16];

  function automatic void write(int address, bit [31:0] value);
    int entry = (address - REG_CLS) / 4;
    if (address >= REG_DEFAULT_FWD && address < REG_DEFAULT_FWD + 4)
      default_fwd[address - REG_DEFAULT_FWD] = value;
    else if (address >= REG_FWD && address < REG_FWD + 256)
      fwd[address - REG_FWD] = value;
    else if (address >= REG_CLS && address < REG_CLS + 64) begin
      case ((address - REG_CLS) % 4)
        0: shadow_ethertype[entry] = value[15:0];
        1: shadow_fid[entry] = value;
        2: begin
          ethertype[entry] = shadow_ethertype[entry];
          fid[entry] = shadow_fid[entry];
          cfg[entry] = value & 32'h80FF_FF3F;
        end
        default: ;
      endcase
    end
  endfunction

  // Classify a frame: the entry index (-1 on a miss) and its forwarding word
  function automatic int classify(input byte unsigned data[$], input int ingress,
                                  output bit [31:0] entry);
    bit [15:0] frame_type = {data[12], data[13]};
    bit [15:0] frame_id = {data[14], data[15]};
    if (frame_type == 16'h8100) begin
      frame_type = {data[16], data[17]};
      frame_id = {data[18], data[19]};
    end
    for (int e = 0; e < 16; e++) begin
      bit [15:0] offset;
      if (!cfg[e][31] || ethertype[e] != frame_type) continue;
      if (frame_id < fid[e][15:0] || frame_id > fid[e][31:16]) continue;
      offset = frame_id - fid[e][15:0];
      if (offset > 16'(cfg[e][23:16])) offset = 0;
      entry = fwd[8'(cfg[e][15:8] + offset[7:0])];
      return e;
    end
    entry = default_fwd[ingress];
    return -1;
  endfunction

  function automatic bit [3:0] egress_mask(input byte unsigned data[$], input int ingress);
    bit [31:0] entry;
    void'(classify(data, ingress, entry));
    return entry[3:0] & ~(4'b1 << ingress);
  endfunction

endclass
