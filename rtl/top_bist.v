// BIST controller and slice BIST sequencing

module top_bist (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [4:0]  start,
  input  wire [3:0]  out_valid,
  input  wire [3:0]  slice_answer,
  input  wire [3:0]  slice_refused,
  input  wire [3:0]  slice_done,
  input  wire [3:0]  slice_fail,
  input  wire [3:0]  slice_idle,
  input  wire        block_empty,
  output wire [3:0]  stop,
  output reg  [3:0]  slice_start,
  output reg         header_hold,
  output reg         header_clear,
  output reg         bist_enable,
  output reg         bist_memory_enable,
  output reg         bist_write,
  output reg         bist_read,
  output reg  [8:0]  bist_address,
  output wire [31:0] bist_write_data,
  input  wire [31:0] capture0,
  input  wire [31:0] capture1,
  output wire [14:0] status
);

  localparam [2:0] CODE_IDLE = 3'd0;
  localparam [2:0] CODE_RUNNING = 3'd1;
  localparam [2:0] CODE_PASSED = 3'd2;
  localparam [2:0] CODE_FAILED = 3'd3;
  localparam [2:0] CODE_REFUSED = 3'd4;

  localparam [1:0] SLICE_IDLE = 2'd0;
  localparam [1:0] SLICE_DRAIN = 2'd1;
  localparam [1:0] SLICE_ANSWER = 2'd2;
  localparam [1:0] SLICE_RUN = 2'd3;

  localparam [2:0] HEADER_IDLE = 3'd0;
  localparam [2:0] HEADER_DRAIN = 3'd1;
  localparam [2:0] HEADER_ENTER = 3'd2;
  localparam [2:0] HEADER_MARCH = 3'd3;
  localparam [2:0] HEADER_EXIT = 3'd4;

  reg  [3:0] answered;
  reg  [3:0] refused;
  reg  [3:0] finished;
  reg  [3:0] failed;
  reg  [3:0] idle;
  reg  [2:0] header_state;
  reg  [3:0] header_wait;
  reg  [2:0] header_code;
  reg  [2:0] element;
  reg  [1:0] step;
  reg  [8:0] march_address;
  reg        write_one;
  reg        expect_one;
  reg  [2:0] check;
  reg  [2:0] expect_pipe;
  reg        mismatch;
  wire       header_busy;
  wire [3:0] slice_running;
  wire [3:0] slice_pending;
  wire       last_address;
  wire       descending;
  wire       read_element;
  wire       final_step;

  // Register the slice answers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answered <= 4'd0;
      refused <= 4'd0;
      finished <= 4'd0;
      failed <= 4'd0;
      idle <= 4'd0;
    end else begin
      answered <= slice_answer;
      refused <= slice_refused;
      finished <= slice_done;
      failed <= slice_fail;
      idle <= slice_idle;
    end
  end

  assign header_busy = header_state != HEADER_IDLE;

  // Sequence each slice start behind stopped crossbar grants
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      reg [1:0] state;
      reg [1:0] quiet;
      reg [2:0] code;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          state <= SLICE_IDLE;
          quiet <= 2'd0;
          code <= CODE_IDLE;
          slice_start[s] <= 1'b0;
        end else begin
          slice_start[s] <= 1'b0;
          case (state)
            SLICE_IDLE: begin
              quiet <= 2'd0;
              if (start[s]) begin
                code <= CODE_RUNNING;
                state <= SLICE_DRAIN;
              end
            end

            // Wait until the crossbar output and the slice boundary register
            // are both empty, so the slice sees every descriptor sent.
            SLICE_DRAIN: begin
              if (out_valid[s])
                quiet <= 2'd0;
              else if (quiet != 2'd3)
                quiet <= quiet + 2'd1;
              if (quiet == 2'd3) begin
                slice_start[s] <= 1'b1;
                state <= SLICE_ANSWER;
              end
            end

            SLICE_ANSWER: begin
              if (answered[s] && refused[s]) begin
                code <= CODE_REFUSED;
                state <= SLICE_IDLE;
              end else if (answered[s]) begin
                state <= SLICE_RUN;
              end
            end

            default: begin
              if (finished[s]) begin
                code <= failed[s] ? CODE_FAILED : CODE_PASSED;
                state <= SLICE_IDLE;
              end
            end
          endcase
        end
      end

      assign stop[s] = (state != SLICE_IDLE) | header_busy;
      assign slice_running[s] = state == SLICE_RUN;
      assign slice_pending[s] = (state == SLICE_DRAIN) | (state == SLICE_ANSWER);
      assign status[3*s+2:3*s] = code;
    end
  endgenerate

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
  // up r0. Every read is followed by an idle cycle for the two-cycle read
  // path of the header SRAM.
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign read_element = element != 3'd0;
  assign final_step = (element == 3'd0) | (element == 3'd5 && step == 2'd1) | (step == 2'd2);
  assign last_address = descending ? (march_address == 9'd0) : (march_address == 9'd511);

  // Sequence the header-queue run
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_state <= HEADER_IDLE;
      header_wait <= 4'd0;
      header_code <= CODE_IDLE;
      header_hold <= 1'b0;
      header_clear <= 1'b0;
      bist_enable <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= 9'd0;
      march_address <= 9'd0;
      element <= 3'd0;
      step <= 2'd0;
      write_one <= 1'b0;
      expect_one <= 1'b0;
    end else begin
      header_clear <= 1'b0;
      case (header_state)
        HEADER_IDLE: begin
          header_wait <= 4'd0;
          if (start[4]) begin
            header_code <= CODE_RUNNING;
            header_state <= HEADER_DRAIN;
          end
        end

        // Let descriptors in flight reach the slices and their idle
        // outputs settle before checking that the block is empty. A slice
        // whose own run was taken holds no unit and counts as empty, and a
        // slice start that is not answered yet is waited for.
        HEADER_DRAIN: begin
          if (|out_valid || |slice_pending)
            header_wait <= 4'd0;
          else if (header_wait != 4'd15)
            header_wait <= header_wait + 4'd1;
          if (header_wait == 4'd15) begin
            header_wait <= 4'd0;
            if (&(idle | slice_running) && block_empty) begin
              header_hold <= 1'b1;
              header_state <= HEADER_ENTER;
            end else begin
              header_code <= CODE_REFUSED;
              header_state <= HEADER_IDLE;
            end
          end
        end

        // Leave the SRAMs idle for a cycle on each side of the BIST enable
        HEADER_ENTER: begin
          header_wait <= header_wait + 4'd1;
          if (header_wait == 4'd2)
            bist_enable <= 1'b1;
          if (header_wait == 4'd3) begin
            header_state <= HEADER_MARCH;
            element <= 3'd0;
            step <= 2'd0;
            march_address <= 9'd0;
          end
        end

        HEADER_MARCH: begin
          bist_memory_enable <= 1'b0;
          bist_write <= 1'b0;
          bist_read <= 1'b0;
          step <= step + 2'd1;
          case (step)
            2'd0: begin
              bist_memory_enable <= 1'b1;
              bist_write <= ~read_element;
              bist_read <= read_element;
              bist_address <= march_address;
              write_one <= 1'b0;
              expect_one <= (element == 3'd2) | (element == 3'd4);
            end
            2'd2: begin
              bist_memory_enable <= 1'b1;
              bist_write <= 1'b1;
              bist_address <= march_address;
              write_one <= (element == 3'd1) | (element == 3'd3);
            end
            default: begin
            end
          endcase

          // Move on after the last operation at this address
          if (final_step) begin
            step <= 2'd0;
            if (last_address && element == 3'd5) begin
              header_wait <= 4'd0;
              header_state <= HEADER_EXIT;
            end else if (last_address) begin
              element <= element + 3'd1;
              march_address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end else if (descending) begin
              march_address <= march_address - 9'd1;
            end else begin
              march_address <= march_address + 9'd1;
            end
          end
        end

        default: begin
          bist_memory_enable <= 1'b0;
          bist_write <= 1'b0;
          bist_read <= 1'b0;
          header_wait <= header_wait + 4'd1;
          if (header_wait == 4'd1)
            bist_enable <= 1'b0;
          if (header_wait == 4'd6) begin
            header_code <= mismatch ? CODE_FAILED : CODE_PASSED;
            header_clear <= 1'b1;
            header_hold <= 1'b0;
            header_state <= HEADER_IDLE;
          end
        end
      endcase
    end
  end

  assign bist_write_data = {32{write_one}};

  // Compare read data two edges after the SRAMs sample the read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 3'd0;
      expect_pipe <= 3'd0;
      mismatch <= 1'b0;
    end else begin
      check <= {check[1:0], bist_memory_enable & bist_read};
      expect_pipe <= {expect_pipe[1:0], expect_one};
      if (header_state == HEADER_DRAIN)
        mismatch <= 1'b0;
      else if (check[2] && (capture0 != {32{expect_pipe[2]}} || capture1 != {32{expect_pipe[2]}}))
        mismatch <= 1'b1;
    end
  end

  assign status[14:12] = header_code;

endmodule
