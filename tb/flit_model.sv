package flit_model;

  // LINK FORMAT
  localparam int          BEATS        = 4;
  localparam int          LANES        = 4;
  localparam int          VCS          = 4;
  localparam int          DUP_WINDOW   = 512;
  localparam int          LINK_CREDITS = 16;
  localparam logic [63:0] MARKER       = 64'h8E1B_4F2C_D736_A095;
  localparam logic [31:0] CRC_POLY     = 32'h04C1_1DB7;

  typedef logic [1023:0] flit_t;          // beat k in bits 256k+255 to 256k

  // SLOTS
  // One word slot of a link partner, before lane skew.
  typedef enum int {
    SLOT_IDLE,
    SLOT_MARKER,
    SLOT_DATA
  } slot_kind_t;

  typedef struct {
    slot_kind_t   kind;
    int           word;                    // word of the flit, 0 to 3
    logic [255:0] data;                    // lane l in bits 64l+63 to 64l
    logic [3:0]   valid;
    flit_t        whole;                   // the flit as sent, with word 0
  } slot_t;

  // PSEUDO-RANDOM NUMBERS
  // A bench-owned generator keeps a run's traffic the same whatever the
  // simulator does with its own random state.
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // CRC
  logic [31:0] crc_table [256];
  bit          crc_table_ready = 1'b0;

  function automatic void build_crc_table();
    logic [31:0] remainder;
    for (int value = 0; value < 256; value++) begin
      remainder = 32'(value) << 24;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        remainder = remainder[31] ? ((remainder << 1) ^ CRC_POLY) : (remainder << 1);
      end
      crc_table[value] = remainder;
    end
    crc_table_ready = 1'b1;
  endfunction

  // Bitwise form of the rule, kept to check the table once per run.
  function automatic logic [31:0] crc_bitwise(logic [991:0] message);
    logic [31:0] remainder;
    remainder = 32'hFFFF_FFFF;
    for (int index = 991; index >= 0; index--) begin
      remainder = (remainder[31] ^ message[index]) ? ((remainder << 1) ^ CRC_POLY) : (remainder << 1);
    end
    return remainder;
  endfunction

  // The 992 covered bits in the order they enter: beat 0 bit 255 first.
  function automatic logic [991:0] crc_message(flit_t flit);
    return {flit[255:0], flit[511:256], flit[767:512], flit[991:768]};
  endfunction

  function automatic logic [31:0] flit_crc(flit_t flit);
    logic [991:0] message;
    logic [31:0]  remainder;
    logic [7:0]   byte_value;
    if (!crc_table_ready) begin
      build_crc_table();
    end
    message   = crc_message(flit);
    remainder = 32'hFFFF_FFFF;
    for (int index = 123; index >= 0; index--) begin
      byte_value = message[8*index +: 8];
      remainder  = (remainder << 8) ^ crc_table[remainder[31:24] ^ byte_value];
    end
    return remainder;
  endfunction

  // FLIT FIELDS
  function automatic logic [1:0] flit_vc(flit_t flit);
    return flit[1:0];
  endfunction

  function automatic logic [9:0] flit_seq(flit_t flit);
    return flit[11:2];
  endfunction

  function automatic logic [31:0] flit_crc_field(flit_t flit);
    return flit[1023:992];
  endfunction

  function automatic bit flit_crc_good(flit_t flit);
    return flit_crc(flit) == flit_crc_field(flit);
  endfunction

  function automatic logic [255:0] flit_beat(flit_t flit, int beat);
    return flit[256*beat +: 256];
  endfunction

  function automatic logic [63:0] flit_word(flit_t flit, int beat, int lane);
    return flit[256*beat + 64*lane +: 64];
  endfunction

  function automatic flit_t seal_flit(flit_t flit);
    flit_t sealed;
    sealed = flit;
    sealed[1023:992] = flit_crc(flit);
    return sealed;
  endfunction

  // FILLED LAST BEAT
  // CRC mismatches of a flit whose beat 3 is replaced by a fill, once by a
  // copy of beat 2 and once by zeros. Both are affine in the flit's bits.
  function automatic logic [63:0] fill_syndrome(flit_t flit);
    flit_t repeated;
    flit_t zeroed;
    repeated           = flit;
    repeated[1023:768] = flit[767:512];
    zeroed             = flit;
    zeroed[1023:768]   = '0;
    return {flit_crc(repeated) ^ flit_crc_field(repeated), flit_crc(zeroed)};
  endfunction

  // Chooses the low words of beats 1 and 2 so that the flit passes its CRC
  // with beat 3 replaced by either fill, then seals it. A beat 2 bit moves
  // both mismatches in a fixed relation, so beat 2 alone reaches only 32 of
  // the 64 conditions and beat 1 supplies the rest.
  function automatic bit seal_against_fill(inout flit_t flit);
    localparam int UNKNOWNS = 128;
    logic [63:0]       column [UNKNOWNS];
    logic [UNKNOWNS:0] equation [64];      // coefficients, and the constant in the top bit
    logic [UNKNOWNS:0] swap;
    logic [63:0]       target;
    int                place [UNKNOWNS];
    int                pivot_column [64];
    int                rank;
    int                row;
    flit_t             base;
    flit_t             probe;

    base = flit;
    for (int unknown = 0; unknown < UNKNOWNS; unknown++) begin
      place[unknown]       = unknown < 64 ? 512 + unknown : 256 + unknown - 64;
      base[place[unknown]] = 1'b0;
    end
    target = fill_syndrome(base);
    for (int unknown = 0; unknown < UNKNOWNS; unknown++) begin
      probe                 = base;
      probe[place[unknown]] = 1'b1;
      column[unknown]       = fill_syndrome(probe) ^ target;
    end
    for (int index = 0; index < 64; index++) begin
      for (int unknown = 0; unknown < UNKNOWNS; unknown++) begin
        equation[index][unknown] = column[unknown][index];
      end
      equation[index][UNKNOWNS] = target[index];
    end

    // Gaussian elimination over GF(2)
    rank = 0;
    for (int unknown = 0; unknown < UNKNOWNS && rank < 64; unknown++) begin
      row = -1;
      for (int index = rank; index < 64; index++) begin
        if (row < 0 && equation[index][unknown]) begin
          row = index;
        end
      end
      if (row < 0) begin
        continue;
      end
      swap           = equation[rank];
      equation[rank] = equation[row];
      equation[row]  = swap;
      for (int index = 0; index < 64; index++) begin
        if (index != rank && equation[index][unknown]) begin
          equation[index] ^= equation[rank];
        end
      end
      pivot_column[rank] = unknown;
      rank++;
    end

    for (int index = 0; index < rank; index++) begin
      base[place[pivot_column[index]]] = equation[index][UNKNOWNS];
    end
    if (fill_syndrome(base) != '0) begin
      return 1'b0;
    end
    flit = seal_flit(base);
    return 1'b1;
  endfunction

  function automatic flit_t make_flit(random_source source, logic [1:0] vc, logic [9:0] seq);
    flit_t flit;
    for (int part = 0; part < 16; part++) begin
      flit[64*part +: 64] = source.next();
    end
    // Random payload equal to the marker is left to the tests that want it.
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (flit_word(flit, beat, lane) == MARKER) begin
          flit[256*beat + 64*lane] = ~flit[256*beat + 64*lane];
        end
      end
    end
    flit[1:0]  = vc;
    flit[11:2] = seq;
    return seal_flit(flit);
  endfunction

  // SEQUENCE ARITHMETIC
  function automatic logic [9:0] seq_add(logic [9:0] seq, int amount);
    return 10'(int'(seq) + amount);
  endfunction

  // Distance from base forward to seq, 0 to 1023.
  function automatic int seq_distance(logic [9:0] base, logic [9:0] seq);
    return int'(10'(seq - base));
  endfunction

  // CHECKS
  int error_count        = 0;
  int clear_coincidences = 0;              // clearing writes that met their counter's event

  function automatic void bench_error(string message);
    error_count++;
    $error("%0t %s", $realtime, message);
  endfunction

endpackage
