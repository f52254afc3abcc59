// Dictionary bank: 64 x 64 single-port SRAM with a functional read port and a configuration port.
module trf_sram_64x64 (
  input  logic        clk,
  input  logic        request_n,    // core reset requested: macro off
  input  logic        cfg_select,   // block idle: configuration port owns the macro
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  input  logic        cfg_enable,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [63:0] cfg_wdata,
  input  logic [63:0] cfg_mask,
  output logic [63:0] rdata
);

  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  logic [5:0]  mem_addr;

  assign mem_enable = request_n & (cfg_select ? cfg_enable : read_enable);
  assign mem_write = cfg_select & cfg_enable & cfg_write;
  assign mem_read = cfg_select ? (cfg_enable & ~cfg_write) : read_enable;
  assign mem_addr = cfg_select ? cfg_addr : read_addr;

  // A_DLY high as the macro's datasheet asks; BIST port unused
  RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (mem_enable),
    .A_WEN       (mem_write),
    .A_REN       (mem_read),
    .A_ADDR      (mem_addr),
    .A_DIN       (cfg_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (cfg_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
