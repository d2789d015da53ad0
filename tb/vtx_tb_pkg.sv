package vtx_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONFIG          = 12'h004;
  localparam logic [11:0] REG_CONTROL         = 12'h008;
  localparam logic [11:0] REG_DIRTY_BASE_LO   = 12'h010;
  localparam logic [11:0] REG_DIRTY_BASE_HI   = 12'h014;
  localparam logic [11:0] REG_DIRTY_CONTROL   = 12'h018;
  localparam logic [11:0] REG_DROP_COUNT      = 12'h020;
  localparam logic [11:0] REG_ERROR_COUNT     = 12'h024;
  localparam logic [11:0] REG_FRAME_COUNT     = 12'h028;
  localparam logic [11:0] REG_BYTE_COUNT      = 12'h02C;
  localparam logic [11:0] REG_QUEUE_SELECT    = 12'h040;
  localparam logic [11:0] REG_Q_CONTROL       = 12'h080;
  localparam logic [11:0] REG_Q_SIZE          = 12'h084;
  localparam logic [11:0] REG_Q_DESC_LO       = 12'h088;
  localparam logic [11:0] REG_Q_DESC_HI       = 12'h08C;
  localparam logic [11:0] REG_Q_AVAIL_LO      = 12'h090;
  localparam logic [11:0] REG_Q_AVAIL_HI      = 12'h094;
  localparam logic [11:0] REG_Q_USED_LO       = 12'h098;
  localparam logic [11:0] REG_Q_USED_HI       = 12'h09C;
  localparam logic [11:0] REG_Q_SHADOW_LO     = 12'h0A0;
  localparam logic [11:0] REG_Q_SHADOW_HI     = 12'h0A4;
  localparam logic [11:0] REG_Q_AVAIL_INDEX   = 12'h0A8;
  localparam logic [11:0] REG_Q_LAST_AVAIL    = 12'h0AC;
  localparam logic [11:0] REG_Q_USED_INDEX    = 12'h0B0;
  localparam logic [11:0] REG_Q_SHADOW_INDEX  = 12'h0B4;

  localparam logic [31:0] ID_VALUE = 32'h5654_0003;

  // DESCRIPTOR AND HEADER FORMATS
  localparam int DESC_NEXT     = 1;
  localparam int DESC_WRITE    = 2;
  localparam int DESC_INDIRECT = 4;
  localparam int HEADER_BYTES  = 12;
  localparam int MAX_FRAME     = 4096;
  localparam int MAX_CHAIN     = 64;

  // AXI
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // FAILURES
  int fail_count = 0;

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  bit [511:0] memory_lines [longint unsigned];
  bit error_lines [longint unsigned];              // lines that answer SLVERR

  class bench;

    static function void fail(string message);
      fail_count++;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    endfunction

    static function void note(string message);
      $display("[%0.3f ns] %s", $realtime, message);
    endfunction

    // RANDOM NUMBERS
    // Own generator, so that every simulator and every netlist run draws the same stimulus for a seed.

    static function void random_seed(int unsigned seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (random_state == 0)
        random_state = 1;
    endfunction

    static function int unsigned random_word();
      longint unsigned x;
      x = random_state;
      x ^= x >> 12;
      x ^= x << 25;
      x ^= x >> 27;
      random_state = x;
      return 32'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    static function int unsigned random_range(int unsigned low, int unsigned high);
      if (high <= low)
        return low;
      return low + random_word() % (high - low + 1);
    endfunction

    static function bit random_chance(int unsigned percent);
      return random_word() % 100 < percent;
    endfunction

    // HOST MEMORY
    // Sparse, one 64-byte line an entry, keyed by address / 64. Unwritten bytes read 0.

    static function bit [511:0] read_line(longint unsigned line);
      if (memory_lines.exists(line))
        return memory_lines[line];
      return '0;
    endfunction

    static function void write_line(longint unsigned line, bit [511:0] data, bit [63:0] strobe);
      bit [511:0] value;
      value = read_line(line);
      for (int i = 0; i < 64; i++)
        if (strobe[i])
          value[8*i +: 8] = data[8*i +: 8];
      memory_lines[line] = value;
    endfunction

    static function byte unsigned read8(longint unsigned address);
      bit [511:0] value;
      value = read_line(address >> 6);
      return value[8*(address & 63) +: 8];
    endfunction

    static function void write8(longint unsigned address, byte unsigned data);
      bit [511:0] value;
      value = read_line(address >> 6);
      value[8*(address & 63) +: 8] = data;
      memory_lines[address >> 6] = value;
    endfunction

    static function longint unsigned read_le(longint unsigned address, int bytes);
      longint unsigned value = 0;
      for (int i = bytes - 1; i >= 0; i--)
        value = (value << 8) | read8(address + i);
      return value;
    endfunction

    static function void write_le(longint unsigned address, longint unsigned value, int bytes);
      for (int i = 0; i < bytes; i++)
        write8(address + i, 8'(value >> (8 * i)));
    endfunction

    static function void mark_error(longint unsigned address);
      error_lines[address >> 6] = 1;
    endfunction

    static function bit is_error_line(longint unsigned line);
      return error_lines.exists(line);
    endfunction

  endclass

  // HOST MODEL SETTINGS
  int read_latency_min = 64;
  int read_latency_max = 256;
  int write_delay_min = 1;
  int write_delay_max = 40;
  int arready_percent = 100;
  int awready_percent = 100;
  int wready_percent = 100;
  bit hold_responses = 0;         // B responses of writes to held_line wait while set
  longint unsigned held_line = 0;
  int tready_mode = 0;            // 0 always high, 1 random, 2 low, 3 bursts

  // DOORBELL LATENCY
  bit latency_armed = 0;
  int latency_queue = 0;
  longint unsigned latency_desc_line = 0;       // line of the chain's first descriptor
  longint unsigned latency_ring_first = 0;      // avail ring of the queue, to spot a miss
  longint unsigned latency_ring_last = 0;
  int latency_hits = 0;
  int latency_misses = 0;
  int latency_worst = 0;

  // CLOCK CYCLES
  // Advanced by the testbench top on each clk_core edge, with a nonblocking assignment.
  longint core_cycle = 0;

  // BUS COUNTERS
  int error_responses = 0;        // SLVERR beats and B responses sent by the host model
  int reads_outstanding = 0;
  int writes_outstanding = 0;
  longint stream_bytes = 0;       // bytes taken on the stream
  longint stream_frames = 0;
  int stream_partial = 0;         // bytes of frames still without tlast

endpackage
