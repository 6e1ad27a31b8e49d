module path_map_tb;

  // One instance per accepted bank count, all fed the same hash.
  logic [15:0] h = '0;
  logic [9:0] path [6:10];
  logic [3:0] bank [6:10];
  logic [6:0] row [6:10];

  for (genvar b = 6; b <= 10; b++) begin : g_map
    qmv_path_map #(.BANKS(b)) map (
      .h    (h),
      .path (path[b]),
      .bank (bank[b]),
      .row  (row[b])
    );
  end

  initial begin
    int errors;
    int checked;
    errors = 0;
    checked = 0;
    for (int value = 0; value < 65536; value++) begin
      h = 16'(value);
      #1ns;
      for (int b = 6; b <= 10; b++) begin
        int capacity;
        int want_path;
        capacity = (128 * b < 1024) ? 128 * b : 1024;
        want_path = (value * capacity) >> 16;
        checked = checked + 1;
        if (int'(path[b]) != want_path || int'(bank[b]) != want_path % b || int'(row[b]) != want_path / b ||
            want_path >= capacity || want_path / b >= 128) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("BANKS %0d h 0x%04h: path %0d bank %0d row %0d, expected path %0d bank %0d row %0d", b, value,
                     path[b], bank[b], row[b], want_path, want_path % b, want_path / b);
        end
      end
    end
    if (errors == 0)
      $display("PATH MAP PASS %0d mappings checked", checked);
    else
      $display("PATH MAP FAIL %0d of %0d mappings wrong", errors, checked);
    $finish;
  end

endmodule
