// Bin parity and the issue, admission and queue-read windows of one partition.
module trf_part_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,           // cycle 4
  output logic       bin_parity,     // parity of the bin being issued, from cycle 5
  output logic       issue_active,   // cycles 5 to 20
  output logic       edge_load,      // cycle 6
  output logic       drop_event,     // cycle 5
  output logic       admit_start,    // cycle 9
  output logic [3:0] admit_index,    // cycle 10 + index
  output logic       admit_parity,
  output logic       read_active,    // cycles 18 to 33
  output logic       read_first,
  output logic       read_last,
  output logic       read_parity
);

  logic [3:0] issue_index;
  logic       admit_active;
  logic [3:0] read_index;
  logic       read_start;

  // ISSUE WINDOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_parity <= 1'b0;
      issue_active <= 1'b0;
      issue_index <= 4'd0;
    end else if (load) begin
      bin_parity <= ~bin_parity;
      issue_active <= 1'b1;
      issue_index <= 4'd0;
    end else if (issue_active) begin
      issue_active <= issue_index != 4'd15;
      issue_index <= issue_index + 4'd1;
    end
  end

  assign drop_event = issue_active & (issue_index == 4'd0);
  assign edge_load = issue_active & (issue_index == 4'd1);
  assign admit_start = issue_active & (issue_index == 4'd4);
  assign read_start = issue_active & (issue_index == 4'd12);

  // ADMISSION WINDOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_active <= 1'b0;
      admit_index <= 4'd0;
      admit_parity <= 1'b0;
    end else if (admit_start) begin
      admit_active <= 1'b1;
      admit_index <= 4'd0;
      admit_parity <= bin_parity;
    end else if (admit_active) begin
      admit_active <= admit_index != 4'd15;
      admit_index <= admit_index + 4'd1;
    end
  end

  // READ WINDOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_index <= 4'd0;
      read_parity <= 1'b0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_index <= 4'd0;
      read_parity <= bin_parity;
    end else if (read_active) begin
      read_active <= read_index != 4'd15;
      read_index <= read_index + 4'd1;
    end
  end

  assign read_first = read_active & (read_index == 4'd0);
  assign read_last = read_active & (read_index == 4'd15);

endmodule
