// Case file reader

class case_file;

  localparam int WORDS = 65536;

  string path;
  bit [31:0] words[WORDS];
  int config_address[$];
  bit [31:0] config_data[$];
  frame frames[$];

  // Unpack bytes stored little-endian in consecutive words
  local function automatic void unpack(ref int index, input int count, ref byte unsigned bytes[$]);
    for (int i = 0; i < count; i++) bytes.push_back(words[index + i / 4][8 * (i % 4) +: 8]);
    index += (count + 3) / 4;
  endfunction

  function automatic bit load(string file_path, int first_id = 0);
    int handle;
    int index = 0;
    bit done = 0;

    path = file_path;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s not found", path));
      return 0;
    end
    $fclose(handle);
    foreach (words[i]) words[i] = 32'hE0D0_0000;
    $readmemh(path, words);

    // Walk the sections
    while (!done && index < WORDS) begin
      bit [31:0] marker = words[index++];
      case (marker[31:16])
        16'hC0F1: for (int i = 0; i < int'(marker[15:0]); i++) begin
          config_address.push_back(int'(words[index][14:0]));
          config_data.push_back(words[index + 1]);
          index += 2;
        end
        16'hF4A0: for (int i = 0; i < int'(marker[15:0]); i++) begin
          frame f = new();
          bit [31:0] word_a = words[index];
          bit [31:0] word_b = words[index + 1];
          int length = int'(word_a[15:0]);
          int out_length = int'(word_b[31:16]);
          index += 2;
          f.id = first_id + frames.size();
          f.ingress = int'(word_a[31:30]);
          f.mask = word_a[27:24];
          f.cut = word_a[23];
          f.bad = word_a[22];
          f.ptp = word_a[21];
          f.error_byte = word_a[20] ? (length > 6 ? length - 6 : 0) : -1;
          f.corrupt_fcs = word_a[19];
          f.gap = int'(word_b[15:0]);
          unpack(index, length, f.data);
          if (out_length >= 4) unpack(index, out_length - 4, f.out_data);
          frames.push_back(f);
        end
        16'hE0D0: done = 1;
        default: begin
          fail($sformatf("%s: unexpected word %08h at %0d", path, marker, index - 1));
          return 0;
        end
      endcase
    end
    note($sformatf("read %s: %0d register writes, %0d frames", path, config_address.size(),
                   frames.size()));
    return 1;
  endfunction

endclass
