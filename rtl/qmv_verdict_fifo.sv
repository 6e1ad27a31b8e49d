// Verdict FIFO of one pipe with a registered output and AR admission count.
module qmv_verdict_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        admit,
  output logic        room,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready
);

  // Seven stored entries and the output register make the eight places that
  // admission counts. The output register refills whenever it empties, so
  // the store never needs an eighth entry.
  localparam logic [2:0] LAST = 3'd6;

  logic [63:0] storage [7];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [2:0]  stored;
  logic [3:0]  occupancy;   // admitted and not yet taken at the port
  logic        load;
  logic        take;

  assign load = stored != 3'd0 && (!out_valid || out_ready);
  assign take = out_valid && out_ready;
  assign room = !occupancy[3];

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      stored <= 3'd0;
      out_valid <= 1'b0;
      occupancy <= 4'd0;
    end else begin
      if (push)
        write_index <= write_index == LAST ? 3'd0 : write_index + 3'd1;
      if (load)
        read_index <= read_index == LAST ? 3'd0 : read_index + 3'd1;
      stored <= stored + {2'd0, push} - {2'd0, load};
      out_valid <= load || (out_valid && !out_ready);
      occupancy <= occupancy + {3'd0, admit} - {3'd0, take};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(push && stored == 3'd7 && !load));
  end

  // DATA
  always_ff @(posedge clk) begin
    if (push)
      storage[write_index] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (load)
      out_data <= storage[read_index];
  end

endmodule
