// Slot-map BIST

module slice_bist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire         slice_empty,
  input  wire [3:0]   mismatch,
  output reg          answer,
  output reg          refused,
  output reg          done,
  output reg          fail,
  output wire         busy,
  output reg          clear,
  output reg          bist_enable,
  output reg          memory_enable,
  output reg          bist_write,
  output reg          bist_read,
  output reg  [7:0]   bist_address,
  output reg          write_value,
  output reg          compare_valid,
  output reg          expect_value
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] LEAD = 2'd1;
  localparam [1:0] RUN  = 2'd2;
  localparam [1:0] TAIL = 2'd3;

  reg  [1:0] state;
  reg  [2:0] element;
  reg        phase;
  reg  [2:0] tail_count;
  reg        compare_pending;
  reg        expect_pending;
  reg        failed;

  wire       two_ops;
  wire       descending;
  wire       address_end;
  wire       last_op;
  reg  [2:0] element_next;
  reg  [7:0] address_next;
  reg        phase_next;
  wire       two_ops_next;
  wire       write_next;

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign address_end = descending ? (bist_address == 8'd0) : (bist_address == 8'hff);
  assign last_op = (element == 3'd5) && address_end;

  // Step to the next operation
  always @(*) begin
    element_next = element;
    address_next = bist_address;
    phase_next = 1'b0;
    if (two_ops && !phase) begin
      phase_next = 1'b1;
    end else if (!address_end) begin
      address_next = descending ? bist_address - 8'd1 : bist_address + 8'd1;
    end else begin
      element_next = element + 3'd1;
      address_next = ((element == 3'd2) || (element == 3'd3)) ? 8'hff : 8'd0;
    end
  end

  assign two_ops_next = (element_next != 3'd0) && (element_next != 3'd5);
  assign write_next = (element_next == 3'd0) || (two_ops_next && phase_next);

  assign busy = state != IDLE;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      phase <= 1'b0;
      tail_count <= 3'd0;
      answer <= 1'b0;
      refused <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      clear <= 1'b0;
      bist_enable <= 1'b0;
      memory_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= 8'd0;
      write_value <= 1'b0;
    end else begin
      answer <= 1'b0;
      refused <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            answer <= 1'b1;
            refused <= !slice_empty;
            if (slice_empty)
              state <= LEAD;
          end
        end

        // The banks stay idle for one cycle before the BIST port takes over
        LEAD: begin
          state <= RUN;
          element <= 3'd0;
          phase <= 1'b0;
          bist_enable <= 1'b1;
          memory_enable <= 1'b1;
          bist_write <= 1'b1;
          bist_read <= 1'b0;
          bist_address <= 8'd0;
          write_value <= 1'b0;
        end

        RUN: begin
          if (last_op) begin
            state <= TAIL;
            tail_count <= 3'd0;
            bist_enable <= 1'b0;
            memory_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
          end else begin
            element <= element_next;
            phase <= phase_next;
            bist_address <= address_next;
            bist_write <= write_next;
            bist_read <= !write_next;
            write_value <= element_next[0];
          end
        end

        // Wait out the last compare and one idle cycle after the port returns
        default: begin
          tail_count <= tail_count + 3'd1;
          if (tail_count == 3'd3) begin
            state <= IDLE;
            done <= 1'b1;
            fail <= failed;
            clear <= 1'b1;
          end
        end
      endcase
    end
  end

  // Compare two edges after each read
  // Each bank compares its own capture register into a registered flag. A
  // mismatch therefore sets failed one edge later, which the tail still covers.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      compare_valid <= 1'b0;
      expect_pending <= 1'b0;
      expect_value <= 1'b0;
      failed <= 1'b0;
    end else begin
      compare_pending <= bist_enable && bist_read;
      compare_valid <= compare_pending;
      expect_pending <= (element != 3'd5) && !element[0];
      expect_value <= expect_pending;
      if (state == LEAD)
        failed <= 1'b0;
      else if (mismatch != 4'd0)
        failed <= 1'b1;
    end
  end

endmodule
