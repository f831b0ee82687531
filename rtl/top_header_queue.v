// Header queue of two drain lanes

module top_header_queue #(
  parameter FIRST_LANE = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire [1:0]  hdr_valid,
  input  wire [63:0] hdr_data,
  output reg  [1:0]  hdr_credit,
  output wire [1:0]  header_valid,
  output wire [63:0] header_data,
  input  wire [1:0]  header_take,
  input  wire        hold,
  input  wire        clear,
  output wire        empty,
  input  wire        bist_enable,
  input  wire        bist_memory_enable,
  input  wire        bist_write,
  input  wire        bist_read,
  input  wire [8:0]  bist_address,
  input  wire [31:0] bist_write_data,
  output reg  [31:0] capture_data
);

  reg  [1:0]  arrived;
  reg         sram_enable;
  reg         sram_write;
  reg  [8:0]  sram_address;
  reg  [31:0] sram_write_data;
  reg         read_lane;
  reg         read_stage1;
  reg         read_stage2;
  reg         lane_stage1;
  reg         lane_stage2;
  reg         bist_stage1;
  reg         bist_stage2;
  reg         header_load;
  reg         header_lane;
  reg         prefer_lane;
  wire [31:0] read_data;
  wire [1:0]  want_read;
  wire [1:0]  want_write;
  wire        blocked;
  wire        do_read;
  wire        do_write;
  wire        pick_read;
  wire        pick_write;
  wire [1:0]  read_now;
  wire [1:0]  write_now;
  wire [1:0]  lane_idle;
  wire [31:0] buffer_head [0:1];
  wire [7:0]  write_pointer [0:1];
  wire [7:0]  read_pointer [0:1];

  // Register the slice headers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      arrived <= 2'd0;
    else
      arrived <= hdr_valid;
  end

  // Give reads priority and leave the cycle after a read idle
  assign blocked = hold | (sram_enable & ~sram_write);
  assign do_read = ~blocked & |want_read;
  assign do_write = ~blocked & ~|want_read & |want_write;
  assign pick_read = want_read[1] & (~want_read[0] | prefer_lane);
  assign pick_write = want_write[1] & (~want_write[0] | prefer_lane);
  assign read_now = {do_read & pick_read, do_read & ~pick_read};
  assign write_now = {do_write & pick_write, do_write & ~pick_write};

  genvar l;
  generate
    for (l = 0; l < 2; l = l + 1) begin : g_lane
      reg  [31:0] buffer0;
      reg  [31:0] buffer1;
      reg  [1:0]  buffer_count;
      reg  [1:0]  owed;
      reg  [7:0]  write_ptr;
      reg  [7:0]  read_ptr;
      reg  [8:0]  count;
      reg         in_flight;
      reg         full;
      reg  [31:0] header;
      reg  [31:0] fixed;
      wire [1:0]  index;
      wire        write0;
      wire        write1;
      wire        buffer0_clk;
      wire        buffer1_clk;
      wire        header_clk;
      wire        load_here;

      // Put the slice index into the die and stream fields
      assign index = FIRST_LANE + l;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          fixed <= 32'd0;
        else
          fixed <= {hdr_data[32*l+31:32*l+10], index, hdr_data[32*l+7:32*l+5], index, hdr_data[32*l+2:32*l]};
      end

      // Fill the write buffer, head in buffer0
      assign write0 = (write_now[l] & (buffer_count == 2'd2)) | (arrived[l] & ((buffer_count == 2'd0) | ((buffer_count == 2'd1) & write_now[l])));
      assign write1 = arrived[l] & (((buffer_count == 2'd1) & ~write_now[l]) | (buffer_count == 2'd2));

      clock_gate u_buffer0_gate (
        .clk         (clk),
        .enable      (write0),
        .test_enable (test_mode),
        .gated_clk   (buffer0_clk)
      );

      clock_gate u_buffer1_gate (
        .clk         (clk),
        .enable      (write1),
        .test_enable (test_mode),
        .gated_clk   (buffer1_clk)
      );

      always @(posedge buffer0_clk or negedge rst_n) begin
        if (!rst_n)
          buffer0 <= 32'd0;
        else if (buffer_count == 2'd2)
          buffer0 <= buffer1;
        else
          buffer0 <= fixed;
      end

      always @(posedge buffer1_clk or negedge rst_n) begin
        if (!rst_n)
          buffer1 <= 32'd0;
        else
          buffer1 <= fixed;
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          buffer_count <= 2'd0;
        else if (arrived[l] && !write_now[l])
          buffer_count <= buffer_count + 2'd1;
        else if (write_now[l] && !arrived[l])
          buffer_count <= buffer_count - 2'd1;
      end

      // Return one header credit per freed entry, two after reset
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          owed <= 2'd2;
          hdr_credit[l] <= 1'b0;
        end else begin
          owed <= owed + {1'b0, write_now[l]} - {1'b0, owed != 2'd0};
          hdr_credit[l] <= owed != 2'd0;
        end
      end

      // Move the queue pointers
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_ptr <= 8'd0;
          read_ptr <= 8'd0;
          count <= 9'd0;
        end else if (clear) begin
          write_ptr <= 8'd0;
          read_ptr <= 8'd0;
          count <= 9'd0;
        end else begin
          if (write_now[l])
            write_ptr <= write_ptr + 8'd1;
          if (read_now[l])
            read_ptr <= read_ptr + 8'd1;
          if (write_now[l])
            count <= count + 9'd1;
          else if (read_now[l])
            count <= count - 9'd1;
        end
      end

      // Hold the next header for the drain lane
      assign load_here = header_load & (header_lane == l);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          in_flight <= 1'b0;
          full <= 1'b0;
        end else begin
          if (read_now[l])
            in_flight <= 1'b1;
          else if (load_here)
            in_flight <= 1'b0;

          if (load_here)
            full <= 1'b1;
          else if (header_take[l])
            full <= 1'b0;
        end
      end

      clock_gate u_header_gate (
        .clk         (clk),
        .enable      (load_here),
        .test_enable (test_mode),
        .gated_clk   (header_clk)
      );

      always @(posedge header_clk or negedge rst_n) begin
        if (!rst_n)
          header <= 32'd0;
        else
          header <= capture_data;
      end

      assign want_read[l] = ~full & ~in_flight & (count != 9'd0);
      assign want_write[l] = buffer_count != 2'd0;
      assign buffer_head[l] = buffer0;
      assign write_pointer[l] = write_ptr;
      assign read_pointer[l] = read_ptr;
      assign header_valid[l] = full;
      assign header_data[32*l+31:32*l] = header;
      assign lane_idle[l] = (count == 9'd0) & (buffer_count == 2'd0) & ~in_flight & ~full & ~arrived[l];

      always @(posedge clk) begin
        if (rst_n && write_now[l])
          assert (count != 9'd256) else $error("header queue of lane %0d overflows", FIRST_LANE + l);
        if (rst_n && arrived[l])
          assert (buffer_count != 2'd2 || write_now[l]) else $error("header write buffer of lane %0d overflows", FIRST_LANE + l);
      end
    end
  endgenerate

  // Register the SRAM inputs
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= 9'd0;
      sram_write_data <= 32'd0;
      read_lane <= 1'b0;
      prefer_lane <= 1'b0;
    end else begin
      sram_enable <= do_read | do_write;
      sram_write <= do_write;
      sram_write_data <= buffer_head[pick_write];
      if (do_read) begin
        sram_address <= {pick_read, read_pointer[pick_read]};
        read_lane <= pick_read;
      end else if (do_write) begin
        sram_address <= {pick_write, write_pointer[pick_write]};
      end
      if (do_read | do_write)
        prefer_lane <= ~prefer_lane;
    end
  end

  sram_512x32 u_sram (
    .clk                (clk),
    .rst_n              (rst_n),
    .enable             (sram_enable),
    .write              (sram_write),
    .address            (sram_address),
    .write_data         (sram_write_data),
    .read_data          (read_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  // Capture read data two edges after the SRAM samples the read. The read
  // data arrives 6.45 ns after the clock at the slow corner, so this is a
  // two-cycle path and the next cycle carries no access.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      lane_stage1 <= 1'b0;
      lane_stage2 <= 1'b0;
      bist_stage1 <= 1'b0;
      bist_stage2 <= 1'b0;
      capture_data <= 32'd0;
      header_load <= 1'b0;
      header_lane <= 1'b0;
    end else begin
      read_stage1 <= sram_enable & ~sram_write;
      read_stage2 <= read_stage1;
      lane_stage1 <= read_lane;
      lane_stage2 <= lane_stage1;
      bist_stage1 <= bist_enable & bist_memory_enable & bist_read;
      bist_stage2 <= bist_stage1;
      if (read_stage2 || bist_stage2)
        capture_data <= read_data;
      header_load <= read_stage2;
      header_lane <= lane_stage2;
    end
  end

  assign empty = &lane_idle & ~sram_enable;

endmodule
