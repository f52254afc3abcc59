// Side data of the bins in flight, kept in a ring of four from completion to the road word.
module trf_top_bin_data (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // WRITE AT COMPLETION, CYCLE 1
  input  logic        complete,
  input  logic [7:0]  complete_tag,
  input  logic        complete_first,

  // WRITE AT THE MASK COPY, CYCLE 3
  input  logic        copy,
  input  logic        hodo_missing,
  input  logic        calo_missing,
  input  logic [31:0] calo_inner,
  input  logic [31:0] calo_outer,

  // READ UNTIL THE ROAD WORD, CYCLE 51
  input  logic        release_bin,
  output logic [7:0]  bin_tag,
  output logic        bin_first,
  output logic        bin_hodo_missing,
  output logic        bin_calo_missing,
  output logic [31:0] bin_calo_inner,
  output logic [31:0] bin_calo_outer
);

  logic [3:0][8:0]  label;     // first flag and tag
  logic [3:0][65:0] fields;    // missing flags and calorimeter fields
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [3:0]  label_clk;
  logic [3:0]  fields_clk;

  // ENTRIES
  // Completion and copy of a bin both use the write index, which moves on after the copy.
  for (genvar e = 0; e < 4; e++) begin : g_entry
    trf_clock_gate u_label_gate (
      .clk         (clk),
      .enable      (complete & (write_index == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (label_clk[e])
    );

    trf_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (copy & (write_index == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (fields_clk[e])
    );

    always_ff @(posedge label_clk[e]) begin
      label[e] <= {complete_first, complete_tag};
    end

    always_ff @(posedge fields_clk[e]) begin
      fields[e] <= {calo_missing, hodo_missing, calo_outer, calo_inner};
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
    end else begin
      if (copy) begin
        write_index <= write_index + 2'd1;
      end
      if (release_bin) begin
        read_index <= read_index + 2'd1;
      end
    end
  end

  // READ
  assign {bin_first, bin_tag} = label[read_index];
  assign {bin_calo_missing, bin_hodo_missing, bin_calo_outer, bin_calo_inner} = fields[read_index];

endmodule
