// Slice intake

module slice_intake (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [60:0] in_desc,
  output reg         in_credit,
  input  wire        take,
  output wire        head_valid,
  output wire [60:0] head_desc,
  output wire        bypass,
  output wire        empty
);

  localparam DEPTH = 8;

  reg        boundary_valid;
  reg [60:0] boundary_desc;
  reg [60:0] fifo_desc [0:DEPTH-1];
  reg [2:0]  read_pointer;
  reg [2:0]  write_pointer;
  reg [3:0]  fifo_count;
  reg [3:0]  credits_owed;
  reg [3:0]  head_control;

  wire       fifo_empty;
  wire       push;
  wire       pop;
  wire [3:0] credits_due;
  wire [2:0] next_pointer;
  wire [56:0] fifo_entry;
  wire [3:0]  fifo_second_control;

  integer entry;

  assign fifo_empty = fifo_count == 4'd0;
  assign next_pointer = read_pointer + 3'd1;
  assign fifo_entry = fifo_desc[read_pointer][56:0];
  assign fifo_second_control = fifo_desc[next_pointer][60:57];
  assign head_valid = boundary_valid || !fifo_empty;
  assign bypass = fifo_empty && boundary_valid;
  assign empty = fifo_empty && !boundary_valid;

  // The close flag and stream of the FIFO head come from their own register,
  // so the FIFO read mux stays out of the slot-assignment loop.
  assign head_desc = fifo_empty ? boundary_desc : {head_control, fifo_entry};

  // The boundary register goes straight to slot assignment when the FIFO is
  // empty and queues behind it otherwise.
  assign push = boundary_valid && !(fifo_empty && take);
  assign pop = !fifo_empty && take;

  // Boundary register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_valid <= 1'b0;
      boundary_desc <= 61'd0;
    end else begin
      boundary_valid <= in_valid;
      boundary_desc <= in_desc;
    end
  end

  // Write every valid boundary descriptor at the tail, which is free
  // whenever the boundary register is valid, and count it only on a push.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (entry = 0; entry < DEPTH; entry = entry + 1)
        fifo_desc[entry] <= 61'd0;
    end else if (boundary_valid) begin
      fifo_desc[write_pointer] <= boundary_desc;
    end
  end

  // Prefetch the control bits of the next head
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head_control <= 4'd0;
    else if (fifo_empty || (pop && fifo_count == 4'd1))
      head_control <= boundary_desc[60:57];
    else if (pop)
      head_control <= fifo_second_control;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      fifo_count <= fifo_count + {3'd0, push} - {3'd0, pop};
    end
  end

  // Return one credit a cycle, starting with one for every entry after reset
  assign credits_due = credits_owed + {3'd0, take};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_owed <= DEPTH[3:0];
      in_credit <= 1'b0;
    end else begin
      in_credit <= credits_due != 4'd0;
      credits_owed <= credits_due - {3'd0, credits_due != 4'd0};
    end
  end

  // Check the credit bound
  always @(posedge clk) begin
    if (rst_n && push && !pop)
      assert (fifo_count != DEPTH[3:0]) else $error("intake FIFO overflow");
  end

endmodule
