// -----------------------------------------------------------------------------
// dce_tb_pkg.sv
// Link format, CRC and chunk encoding for the testbench
// -----------------------------------------------------------------------------

package dce_tb_pkg;

  // ---------------------------------------------------------------------------
  // Formats
  // ---------------------------------------------------------------------------

  localparam int PORTS         = 8;
  localparam int CHANNELS      = 4;
  localparam int COPIES        = 32;
  localparam int SLOTS         = 4;
  localparam int CHUNK_BLOCKS  = 32;
  localparam int CODE_SLOTS    = 14;
  localparam int FLIT_CREDITS  = 11;
  localparam int EB_DEPTH      = 12;
  localparam int DRAIN_LATENCY = 7;
  localparam int MARKER_GAP    = 1024;

  localparam logic [7:0] MARKER = 8'hA5;
  localparam logic [7:0] IDLE   = 8'h3C;

  localparam logic [2:0] PAD      = 3'd0;
  localparam logic [2:0] ZERO     = 3'd1;
  localparam logic [2:0] ZRUN     = 3'd2;
  localparam logic [2:0] B8D1     = 3'd3;
  localparam logic [2:0] B8D2     = 3'd4;
  localparam logic [2:0] B8D4     = 3'd5;
  localparam logic [2:0] RAW      = 3'd6;
  localparam logic [2:0] RESERVED = 3'd7;

  typedef logic [31:0]  word_t;
  typedef logic [255:0] row_t;
  typedef logic [42:0]  addr_t;

  // ---------------------------------------------------------------------------
  // Code lengths
  // ---------------------------------------------------------------------------

  function automatic int code_words(logic [2:0] kind);
    case (kind)
      B8D1:    return 4;
      B8D2:    return 5;
      B8D4:    return 7;
      RAW:     return 9;
      default: return 1;
    endcase
  endfunction

  function automatic word_t code_header(logic [2:0] kind, int count);
    word_t header;
    header = {29'd0, kind};
    if (kind == ZRUN) begin
      header[8:4] = 5'(count - 1);
    end
    return header;
  endfunction

  function automatic word_t flit_header(int copy, int chunk, int row, int continuation);
    return {4'(continuation), 7'(row), 16'(chunk), 5'(copy)};
  endfunction

  // ---------------------------------------------------------------------------
  // CRC-32
  // ---------------------------------------------------------------------------

  function automatic word_t crc32_word(word_t crc, word_t data);
    word_t value;
    value = crc ^ data;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (value[31]) begin
        value = {value[30:0], 1'b0} ^ 32'h04C11DB7;
      end else begin
        value = {value[30:0], 1'b0};
      end
    end
    return value;
  endfunction

  function automatic word_t flit_crc(word_t words [16]);
    word_t crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 15; i++) begin
      crc = crc32_word(crc, words[i]);
    end
    return ~crc;
  endfunction

  // ---------------------------------------------------------------------------
  // Block compression
  // ---------------------------------------------------------------------------

  function automatic logic fits_signed(logic [63:0] value, int bits);
    logic [63:0] upper;
    upper = value >> (bits - 1);
    return (upper == '0) || (upper == ({64{1'b1}} >> (bits - 1)));
  endfunction

  // Own code of one block: the smallest of ZERO, B8D1, B8D2, B8D4 and RAW,
  // with element 0 as the base.
  function automatic logic [2:0] block_kind(row_t block);
    logic [63:0] base;
    logic [63:0] delta;
    int          width;
    if (block == '0) begin
      return ZERO;
    end
    base  = block[63:0];
    width = 8;
    for (int i = 1; i < 4; i++) begin
      delta = block[64*i +: 64] - base;
      while (width <= 32 && !fits_signed(delta, width)) begin
        width = width * 2;
      end
    end
    case (width)
      8:       return B8D1;
      16:      return B8D2;
      32:      return B8D4;
      default: return RAW;
    endcase
  endfunction

  function automatic void encode_block(row_t block, output word_t words [9], output int length);
    logic [2:0]  kind;
    logic [63:0] base;
    logic [63:0] delta;
    kind = block_kind(block);
    base = block[63:0];
    for (int j = 0; j < 9; j++) begin
      words[j] = '0;
    end
    words[0] = code_header(kind, 1);
    length   = code_words(kind);
    case (kind)
      RAW: begin
        for (int j = 0; j < 8; j++) begin
          words[1 + j] = block[32*j +: 32];
        end
      end
      B8D1, B8D2, B8D4: begin
        words[1] = base[31:0];
        words[2] = base[63:32];
        for (int i = 0; i < 4; i++) begin
          delta = block[64*i +: 64] - base;
          if (kind == B8D1) begin
            words[3][8*i +: 8] = delta[7:0];
          end else if (kind == B8D2) begin
            words[3 + i / 2][16*(i % 2) +: 16] = delta[15:0];
          end else begin
            words[3 + i] = delta[31:0];
          end
        end
      end
      default: ;
    endcase
  endfunction

  // Decode of one well-formed code, used to check the encoder
  function automatic row_t decode_code(word_t words [9]);
    row_t        block;
    logic [63:0] base;
    logic [63:0] delta;
    block = '0;
    base  = {words[2], words[1]};
    case (words[0][2:0])
      RAW: begin
        for (int j = 0; j < 8; j++) begin
          block[32*j +: 32] = words[1 + j];
        end
      end
      B8D1, B8D2, B8D4: begin
        for (int i = 0; i < 4; i++) begin
          if (words[0][2:0] == B8D1) begin
            delta = {{56{words[3][8*i+7]}}, words[3][8*i +: 8]};
          end else if (words[0][2:0] == B8D2) begin
            delta = {{48{words[3 + i / 2][16*(i % 2)+15]}}, words[3 + i / 2][16*(i % 2) +: 16]};
          end else begin
            delta = {{32{words[3 + i][31]}}, words[3 + i]};
          end
          block[64*i +: 64] = base + delta;
        end
      end
      default: ;
    endcase
    return block;
  endfunction

  // ---------------------------------------------------------------------------
  // Random blocks
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic row_t random_row();
    row_t block;
    for (int j = 0; j < 8; j++) begin
      block[32*j +: 32] = $urandom();
    end
    return block;
  endfunction

  // A block whose own code is exactly the given kind
  function automatic row_t random_block(logic [2:0] kind);
    row_t        block;
    logic [63:0] base;
    logic [63:0] delta;
    int          bits;
    if (kind == ZERO) begin
      return '0;
    end
    bits = (kind == B8D1) ? 8 : (kind == B8D2) ? 16 : 32;
    do begin
      if (kind == RAW) begin
        block = random_row();
      end else begin
        base         = random64();
        block[63:0]  = base;
        for (int i = 1; i < 4; i++) begin
          delta = random64();
          delta = $signed(delta) >>> (64 - bits);
          block[64*i +: 64] = base + delta;
        end
      end
    end while (block_kind(block) != kind);
    return block;
  endfunction

  // ---------------------------------------------------------------------------
  // Chunk
  // ---------------------------------------------------------------------------

  class dce_tb_chunk;
    int    port;
    int    copy;
    int    index;
    row_t  blocks [CHUNK_BLOCKS];
    word_t stream [$];
    int    code_start [$];
    int    code_block [$];
    int    code_count [$];
    int    flits;
    int    first_block [$];
    int    continuation [$];

    // Directed chunks carry their flits as made by the model
    bit    directed;
    bit    corrupt;
    word_t flit_words [$];

    // Flit sent with a bad CRC, flit cut by a marker pair after its beat 1,
    // one code per flit with PAD after it, and zero blocks as ZERO codes
    // only
    int    corrupt_flit;
    int    cut_flit;
    bit    padded;
    bit    single_zeros;

    function new(int port, int copy, int index);
      this.port         = port;
      this.copy         = copy;
      this.index        = index;
      this.directed     = 0;
      this.corrupt      = 0;
      this.corrupt_flit = -1;
      this.cut_flit     = -1;
      this.padded       = 0;
      this.single_zeros = 0;
    endfunction

    // Compress the blocks, merging zero runs, and lay the codes into flits
    function void encode();
      word_t words [9];
      int    length;
      int    block;
      int    run;
      stream.delete();
      code_start.delete();
      code_block.delete();
      code_count.delete();
      block = 0;
      while (block < CHUNK_BLOCKS) begin
        code_start.push_back(stream.size());
        code_block.push_back(block);
        if (blocks[block] == '0) begin
          run = 1;
          while (!single_zeros && block + run < CHUNK_BLOCKS && blocks[block + run] == '0) begin
            run++;
          end
          stream.push_back(code_header(run == 1 ? ZERO : ZRUN, run));
          code_count.push_back(run);
          block += run;
        end else begin
          encode_block(blocks[block], words, length);
          for (int j = 0; j < length; j++) begin
            stream.push_back(words[j]);
          end
          code_count.push_back(1);
          block++;
        end
      end
      layout();
    endfunction

    // Continuation counts the words that finish a code begun in an earlier
    // flit, also in a last flit where no code starts
    function void layout();
      int low;
      int code;
      int finish;
      first_block.delete();
      continuation.delete();
      if (padded) begin
        flits = code_start.size();
        for (int f = 0; f < flits; f++) begin
          continuation.push_back(0);
          first_block.push_back(code_block[f]);
        end
        return;
      end
      flits = (stream.size() + CODE_SLOTS - 1) / CODE_SLOTS;
      code = 0;
      for (int f = 0; f < flits; f++) begin
        low = f * CODE_SLOTS;
        while (code < code_start.size() && code_start[code] < low) begin
          code++;
        end
        finish = (code < code_start.size()) ? code_start[code] : stream.size();
        if (finish - low > CODE_SLOTS) begin
          finish = low + CODE_SLOTS;
        end
        continuation.push_back(finish - low);
        first_block.push_back((code < code_start.size()) ? code_block[code] : 0);
      end
    endfunction

    // The sixteen words of flit f in the given slot
    function void flit(int f, int slot, output word_t words [16]);
      if (directed) begin
        for (int i = 0; i < 16; i++) begin
          words[i] = flit_words[16 * f + i];
        end
        return;
      end
      words[0] = flit_header(copy, index, slot * 32 + first_block[f], continuation[f]);
      for (int i = 0; i < CODE_SLOTS; i++) begin
        if (padded) begin
          words[1 + i] = (i < code_length(f)) ? stream[code_start[f] + i] : '0;
        end else if (f * CODE_SLOTS + i < stream.size()) begin
          words[1 + i] = stream[f * CODE_SLOTS + i];
        end else begin
          words[1 + i] = '0;
        end
      end
      words[15] = flit_crc(words) ^ ((corrupt || f == corrupt_flit) ? 32'h00000100 : 32'h0);
    endfunction

    function int code_length(int code);
      return ((code + 1 < code_start.size()) ? code_start[code + 1] : stream.size()) - code_start[code];
    endfunction

    // Blocks whose code words lie in flit f
    function void flit_members(int f, ref int members [$]);
      int low;
      int high;
      int code_end;
      members.delete();
      low  = f * CODE_SLOTS;
      high = low + CODE_SLOTS;
      for (int code = 0; code < code_start.size(); code++) begin
        code_end = code_start[code] + code_length(code);
        if (padded ? (code == f) : (code_start[code] < high && code_end > low)) begin
          for (int b = 0; b < code_count[code]; b++) begin
            members.push_back(code_block[code] + b);
          end
        end
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Chunk generators
  // ---------------------------------------------------------------------------

  function automatic logic [2:0] step_kind(logic [2:0] kind, bit up);
    case (kind)
      ZERO:    return up ? B8D1 : ZERO;
      B8D1:    return up ? B8D2 : ZERO;
      B8D2:    return up ? B8D4 : B8D1;
      B8D4:    return up ? RAW  : B8D2;
      default: return up ? RAW  : B8D4;
    endcase
  endfunction

  // Mixed chunk whose codes fill exactly the given number of flits
  function automatic dce_tb_chunk mixed_chunk(int port, int copy, int index, int flits, bit single_zeros = 0);
    dce_tb_chunk chunk;
    logic [2:0]  kinds [CHUNK_BLOCKS];
    int          pick;
    int          block;
    int          total;
    chunk = new(port, copy, index);
    for (int b = 0; b < CHUNK_BLOCKS; b++) begin
      pick = $urandom_range(99);
      kinds[b] = (pick < 15) ? ZERO : (pick < 35) ? B8D1 : (pick < 55) ? B8D2 :
                 (pick < 70) ? B8D4 : RAW;
    end
    for (int attempt = 0; attempt < 400; attempt++) begin
      total = 0;
      for (int b = 0; b < CHUNK_BLOCKS; b++) begin
        if (single_zeros || kinds[b] != ZERO || b == 0 || kinds[b - 1] != ZERO) begin
          total += code_words(kinds[b]);
        end
      end
      if (total > CODE_SLOTS * (flits - 1) && total <= CODE_SLOTS * flits) begin
        break;
      end
      block = $urandom_range(CHUNK_BLOCKS - 1);
      kinds[block] = step_kind(kinds[block], total <= CODE_SLOTS * (flits - 1));
    end
    for (int b = 0; b < CHUNK_BLOCKS; b++) begin
      chunk.blocks[b] = random_block(kinds[b]);
    end
    chunk.single_zeros = single_zeros;
    chunk.encode();
    return chunk;
  endfunction

  // Chunk of blocks drawn from given kind weights (ZERO, B8D1, B8D2, B8D4, RAW)
  function automatic dce_tb_chunk weighted_chunk(int port, int copy, int index,
                                                 int zero, int d1, int d2, int d4, int raw);
    dce_tb_chunk chunk;
    int          pick;
    int          total;
    chunk = new(port, copy, index);
    total = zero + d1 + d2 + d4 + raw;
    for (int b = 0; b < CHUNK_BLOCKS; b++) begin
      pick = $urandom_range(total - 1);
      if (pick < zero) begin
        chunk.blocks[b] = '0;
      end else if (pick < zero + d1) begin
        chunk.blocks[b] = random_block(B8D1);
      end else if (pick < zero + d1 + d2) begin
        chunk.blocks[b] = random_block(B8D2);
      end else if (pick < zero + d1 + d2 + d4) begin
        chunk.blocks[b] = random_block(B8D4);
      end else begin
        chunk.blocks[b] = random_block(RAW);
      end
    end
    chunk.encode();
    return chunk;
  endfunction

  // Blocks of one kind, each code in a flit of its own closed by PAD
  function automatic dce_tb_chunk padded_chunk(int port, int copy, int index, logic [2:0] kind);
    dce_tb_chunk chunk;
    chunk = new(port, copy, index);
    for (int b = 0; b < CHUNK_BLOCKS; b++) begin
      chunk.blocks[b] = random_block(kind);
    end
    chunk.padded = 1;
    chunk.encode();
    return chunk;
  endfunction

  // One leading block of the given kind, then zeros, so the chunk is one flit
  function automatic dce_tb_chunk single_flit_chunk(int port, int copy, int index, logic [2:0] kind);
    dce_tb_chunk chunk;
    chunk = new(port, copy, index);
    for (int b = 0; b < CHUNK_BLOCKS; b++) begin
      chunk.blocks[b] = '0;
    end
    if (kind != ZRUN) begin
      chunk.blocks[0] = random_block(kind);
    end
    chunk.encode();
    return chunk;
  endfunction

endpackage
