// Completion queue

module slice_unit_queue #(
  parameter OPEN_UNITS = 16
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       clear,
  input  wire       first_valid,
  input  wire [4:0] first_unit,
  input  wire       second_valid,
  input  wire [4:0] second_unit,
  input  wire       grant_valid,
  input  wire [2:0] grant_die,
  input  wire       pop,
  output wire       head_ready,
  output wire [4:0] head_unit,
  output wire [2:0] head_die,
  output wire       empty,
  output reg        die_req
);

  localparam [4:0] LAST_ENTRY = OPEN_UNITS[4:0] - 5'd1;

  reg  [4:0] queue_unit [0:OPEN_UNITS-1];
  reg  [2:0] queue_die [0:OPEN_UNITS-1];
  reg  [4:0] head_pointer;
  reg  [4:0] tail_pointer;
  reg  [4:0] grant_pointer;
  reg  [4:0] queue_count;
  reg  [4:0] granted_count;
  reg  [4:0] requests_owed;
  reg  [4:0] head_unit_read;
  reg  [2:0] head_die_read;

  wire [4:0] tail_second;
  wire [4:0] tail_third;
  wire [4:0] grant_next;
  wire [4:0] head_next;
  wire [1:0] pushes;
  wire [4:0] requests_due;

  function [4:0] next_entry;
    input [4:0] pointer;
    begin
      next_entry = (pointer == LAST_ENTRY) ? 5'd0 : pointer + 5'd1;
    end
  endfunction

  assign tail_second = next_entry(tail_pointer);
  assign tail_third = next_entry(tail_second);
  assign grant_next = next_entry(grant_pointer);
  assign head_next = next_entry(head_pointer);
  assign pushes = {1'b0, first_valid} + {1'b0, second_valid};

  assign head_ready = granted_count != 5'd0;
  assign head_unit = head_unit_read;
  assign head_die = head_die_read;
  assign empty = queue_count == 5'd0;

  integer entry;
  integer read_entry;

  // Entries
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (entry = 0; entry < OPEN_UNITS; entry = entry + 1) begin
        queue_unit[entry] <= 5'd0;
        queue_die[entry] <= 3'd0;
      end
    end else begin
      for (entry = 0; entry < OPEN_UNITS; entry = entry + 1) begin
        if (first_valid && tail_pointer == entry[4:0])
          queue_unit[entry] <= first_unit;
        if (second_valid && tail_second == entry[4:0])
          queue_unit[entry] <= second_unit;
        if (grant_valid && grant_pointer == entry[4:0])
          queue_die[entry] <= grant_die;
      end
    end
  end

  // Read the head as an AND-OR tree rather than a priority chain
  always @(*) begin
    head_unit_read = 5'd0;
    head_die_read = 3'd0;
    for (read_entry = 0; read_entry < OPEN_UNITS; read_entry = read_entry + 1) begin
      head_unit_read = head_unit_read | (queue_unit[read_entry] & {5{head_pointer == read_entry[4:0]}});
      head_die_read = head_die_read | (queue_die[read_entry] & {3{head_pointer == read_entry[4:0]}});
    end
  end

  // Pointers and counts
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pointer <= 5'd0;
      tail_pointer <= 5'd0;
      grant_pointer <= 5'd0;
      queue_count <= 5'd0;
      granted_count <= 5'd0;
    end else if (clear) begin
      head_pointer <= 5'd0;
      tail_pointer <= 5'd0;
      grant_pointer <= 5'd0;
      queue_count <= 5'd0;
      granted_count <= 5'd0;
    end else begin
      if (second_valid)
        tail_pointer <= tail_third;
      else if (first_valid)
        tail_pointer <= tail_second;
      if (grant_valid)
        grant_pointer <= grant_next;
      if (pop)
        head_pointer <= head_next;
      queue_count <= queue_count + {3'd0, pushes} - {4'd0, pop};
      granted_count <= granted_count + {4'd0, grant_valid} - {4'd0, pop};
    end
  end

  // Send one die request a cycle for each completed unit
  assign requests_due = requests_owed + {3'd0, pushes};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requests_owed <= 5'd0;
      die_req <= 1'b0;
    end else begin
      die_req <= requests_due != 5'd0;
      requests_owed <= requests_due - {4'd0, requests_due != 5'd0};
    end
  end

  // Check the completion and grant order
  always @(posedge clk) begin
    if (rst_n && second_valid)
      assert (first_valid) else $error("second completion without a first");
    if (rst_n && grant_valid)
      assert (granted_count != queue_count) else $error("die grant without a waiting unit");
    if (rst_n && pop)
      assert (head_ready) else $error("drain took a unit without a die");
  end

endmodule
