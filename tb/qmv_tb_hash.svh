  // Functions that read no bench state are static methods, so the simulator compiles each of them
  // once instead of inlining it into every test.
  class bench_library;

    // HASH TABLES
    static bit [31:0] crc32c_table [256];
    static bit [15:0] crc16_table [256];

    static function void build_crc_tables();
      for (int i = 0; i < 256; i++) begin
        bit [31:0] c32;
        bit [15:0] c16;
        c32 = 32'(i);
        for (int k = 0; k < 8; k++)
          c32 = c32[0] ? ((c32 >> 1) ^ 32'h82F6_3B78) : (c32 >> 1);
        crc32c_table[i] = c32;
        c16 = 16'(i) << 8;
        for (int k = 0; k < 8; k++)
          c16 = c16[15] ? ((c16 << 1) ^ 16'h1021) : (c16 << 1);
        crc16_table[i] = c16;
      end
    endfunction

    static function bit [31:0] crc32c_step(bit [31:0] c, bit [7:0] b);
      return (c >> 8) ^ crc32c_table[c[7:0] ^ b];
    endfunction

    static function bit [15:0] crc16_step(bit [15:0] c, bit [7:0] b);
      return (c << 8) ^ crc16_table[c[15:8] ^ b];
    endfunction

    static function bit [31:0] crc32c_of_cid(bit [159:0] cid);
      bit [31:0] c;
      c = 32'hFFFF_FFFF;
      for (int i = 0; i < 20; i++)
        c = crc32c_step(c, cid[159 - 8 * i -: 8]);
      return ~c;
    endfunction

    static function bit [15:0] crc16_of_addr(bit [143:0] addr);
      bit [15:0] c;
      c = 16'hFFFF;
      for (int i = 0; i < 18; i++)
        c = crc16_step(c, addr[143 - 8 * i -: 8]);
      return c;
    endfunction

    // PATH MAPPING
    static int banks = 8;
    static int capacity = 1024;

    static function void set_banks(int value);
      banks = value;
      capacity = (128 * value < 1024) ? 128 * value : 1024;
    endfunction

    static function bit [9:0] path_of_hash(bit [15:0] h);
      return 10'((32'(h) * 32'(capacity)) >> 16);
    endfunction

    static function bit [14:0] ctag_of(bit [159:0] cid);
      bit [31:0] c;
      c = crc32c_of_cid(cid);
      return c[31:17];
    endfunction

    static function bit [9:0] path_of_cid(bit [159:0] cid);
      bit [31:0] c;
      c = crc32c_of_cid(cid);
      return path_of_hash(c[15:0]);
    endfunction

    static function bit [11:0] atag_of(bit [143:0] addr);
      bit [15:0] c;
      c = crc16_of_addr(addr);
      return c[11:0];
    endfunction

    // CONNECTION POOL
    // Random connection IDs are sorted by the path they hash to, so a test can pick
    // a connection on any path, or several connections sharing one.
    static bit [159:0] pool_cid [1024][6];
    static int pool_count [1024];
    static bit path_used [1024];

    static function bit [159:0] random_cid();
      return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    static function bit [143:0] random_addr();
      return {16'($urandom()), $urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    static function void build_pool();
      int missing;
      for (int p = 0; p < 1024; p++)
        pool_count[p] = 0;
      missing = capacity;
      while (missing > 0) begin
        bit [159:0] cid;
        int p;
        cid = random_cid();
        p = int'(path_of_cid(cid));
        if (pool_count[p] < 6) begin
          bit clash;
          clash = 0;
          for (int k = 0; k < pool_count[p]; k++)
            if (ctag_of(pool_cid[p][k]) == ctag_of(cid))
              clash = 1;
          if (!clash) begin
            pool_cid[p][pool_count[p]] = cid;
            pool_count[p] = pool_count[p] + 1;
            if (pool_count[p] == 3)
              missing = missing - 1;
          end
        end
      end
    endfunction

    static function bit [143:0] addr_other_than(bit [143:0] addr);
      bit [143:0] other;
      other = random_addr();
      while (atag_of(other) == atag_of(addr))
        other = random_addr();
      return other;
    endfunction

    static function int rows_in_bank(int b);
      return (capacity - b + banks - 1) / banks;
    endfunction

    static function int fresh_path_in_bank(int b);
      int p;
      p = $urandom_range(rows_in_bank(b) - 1) * banks + b;
      for (int guard = 0; guard < 4096 && path_used[p]; guard++)
        p = $urandom_range(rows_in_bank(b) - 1) * banks + b;
      path_used[p] = 1'b1;
      return p;
    endfunction

    static function bit [63:0] random64();
      return {$urandom(), $urandom()};
    endfunction
  endclass

  // BENCH-LEVEL NAMES
  // Both tables are checked against the published check values before any traffic. This check
  // stays at module level because inside the class the simulator returned a wrong CRC-32C.
  function automatic bit crc_self_check();
    bit [71:0] text;
    bit [31:0] c32;
    bit [15:0] c16;
    text = "123456789";
    c32 = 32'hFFFF_FFFF;
    c16 = 16'hFFFF;
    for (int i = 0; i < 9; i++) begin
      c32 = bench_library::crc32c_step(c32, text[71 - 8 * i -: 8]);
      c16 = bench_library::crc16_step(c16, text[71 - 8 * i -: 8]);
    end
    return (~c32 == 32'hE306_9283) && (c16 == 16'h29B1);
  endfunction

  int banks = 8;
  int capacity = 1024;

  function automatic void set_banks(int value);
    bench_library::set_banks(value);
    banks = bench_library::banks;
    capacity = bench_library::capacity;
  endfunction

  function automatic bit [31:0] crc32c_of_cid(bit [159:0] cid);
    return bench_library::crc32c_of_cid(cid);
  endfunction

  function automatic bit [9:0] path_of_hash(bit [15:0] h);
    return bench_library::path_of_hash(h);
  endfunction

  function automatic bit [11:0] atag_of(bit [143:0] addr);
    return bench_library::atag_of(addr);
  endfunction

  function automatic int bank_of(int path);
    return path % banks;
  endfunction

  function automatic bit [143:0] addr_other_than(bit [143:0] addr);
    return bench_library::addr_other_than(addr);
  endfunction

  function automatic bit [383:0] make_desc(bit [159:0] cid, bit [143:0] addr, bit [63:0] data,
                                           bit [13:0] length, bit response, bit challenge);
    return {cid, addr, data, length, response, challenge};
  endfunction
