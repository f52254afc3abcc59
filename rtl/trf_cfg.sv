// Core side of the configuration path: address decode, top registers, counters and the partition bus.
module trf_cfg
  import trf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // HANDSHAKE FROM THE APB SLAVE
  input  logic                     request,
  input  logic                     request_write,
  input  logic [13:0]              request_addr,
  input  logic [31:0]              request_wdata,
  input  logic                     request_strobe,
  output logic                     acknowledge,
  output logic                     response_error,
  output logic [31:0]              response_rdata,
  output logic                     core_ready,
  input  logic                     ready_echo,

  // BLOCK EVENTS AND STATE
  input  logic                     bin_accept,
  input  logic                     beat_accept,
  input  logic                     beat_ignored,
  input  logic                     hodo_missing,
  input  logic                     calo_missing,
  input  logic                     active,

  // SETTINGS
  output logic                     run_enable,
  output logic [1:0]               hodo_skew,
  output logic [1:0]               calo_skew,
  output logic [TRIGGERS*20-1:0]   trigger_cfg,
  output logic [7:0]               bins_count,

  // PARTITION BUS
  output logic                     idle_entry,     // idle from the next cycle on
  output logic                     cfg_idle,
  output logic [PARTS-1:0]         cfg_req,
  output logic                     cfg_write,
  output logic [9:0]               cfg_addr,
  output logic [31:0]              cfg_wdata,
  input  logic [PARTS-1:0]         cfg_ack,
  input  logic [PARTS*32-1:0]      cfg_rdata,

  // CALORIMETER TABLES
  output logic                     calo_inner_enable,
  output logic                     calo_outer_enable,
  input  logic [31:0]              calo_inner_read,
  input  logic [31:0]              calo_outer_read
);

  typedef enum logic [2:0] {
    WAIT_LOW,     // core ready low until the request and the echoed ready are seen low
    LISTEN,
    SELECT,       // decode registered ahead of the answer
    DECODE,
    PARTITION,
    TABLE,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        echo_seen;
  logic        cut;
  logic        strobe_ok;
  logic [1:0]  table_wait;
  logic [6:0]  quiet;
  logic [31:0] accepted_bins;
  logic [31:0] mask_missing;
  logic [31:0] beats_ignored;
  logic [TRIGGERS-1:0][18:0] trigger;

  // DECODE SIGNALS
  logic [3:0]  region;
  logic [9:0]  word;
  logic        top_region;
  logic        part_region;
  logic        calo_region;
  logic [1:0]  part_select;
  logic        mapped;
  logic        read_only;
  logic        needs_idle;
  logic        error;
  logic [31:0] top_value;
  logic        selected_error;
  logic [31:0] selected_value;
  logic        select_clk;
  logic        finish;
  logic [31:0] finish_rdata;
  logic        done;
  logic        register_write;

  logic        bus_clk;
  logic        response_clk;
  logic [TRIGGERS-1:0] trigger_clk;
  logic        bins_clk;
  logic        missing_clk;
  logic        ignored_clk;

  // REQUEST SYNCHRONIZER
  // The request reads as high out of reset, so core ready rises only once the real request has been seen low.
  trf_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // A core reset shorter than the APB side's synchronizer delay would let a request launch on a stale ready after the
  // core had already seen the request low. Ready therefore also waits until the APB side has seen it low.
  trf_sync #(
    .RESET_VALUE (1'b1)
  ) u_echo_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ready_echo),
    .data_out (echo_seen)
  );

  // BUS REGISTERS
  // The request fields are held while the request is up; they are copied once here and drive the partitions and tables.
  trf_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      ((state == LISTEN) & request_seen),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    cfg_write <= request_write;
    region <= request_addr[13:10];
    cfg_addr <= request_addr[9:0];
    cfg_wdata <= request_wdata;
    strobe_ok <= request_strobe;
  end

  assign word = cfg_addr;

  // ADDRESS DECODE
  assign top_region = (region == 4'd0);
  assign part_region = (region >= 4'd1) & (region <= 4'd4);
  assign calo_region = ((region == 4'd5) | (region == 4'd6)) & (word[9:8] == 2'd0);
  assign part_select = 2'(region - 4'd1);

  always_comb begin
    mapped = 1'b0;
    read_only = 1'b0;
    needs_idle = 1'b0;
    if (top_region) begin
      case (word)
        10'h000, 10'h002, 10'h004, 10'h005, 10'h006: begin
          mapped = 1'b1;
          read_only = 1'b1;
        end
        10'h001: begin
          mapped = 1'b1;
        end
        10'h003: begin
          mapped = 1'b1;
          needs_idle = 1'b1;
        end
        default: begin
          mapped = (word[9:4] == 6'h01);
          needs_idle = 1'b1;
        end
      endcase
    end else if (part_region) begin
      if (word[9] == 1'b0) begin
        mapped = 1'b1;
        needs_idle = 1'b1;
      end else if ((word == 10'h200) | (word == 10'h201)) begin
        mapped = 1'b1;
        needs_idle = 1'b1;
      end else if ((word >= 10'h280) & (word <= 10'h284)) begin
        mapped = 1'b1;
        read_only = 1'b1;
      end
    end else if (calo_region) begin
      mapped = 1'b1;
      needs_idle = 1'b1;
    end
  end

  assign error = ~mapped
               | (cfg_write & read_only)
               | (cfg_write & ~strobe_ok)
               | (needs_idle & ~cfg_idle);

  // TOP REGISTER READ
  always_comb begin
    top_value = '0;
    case (word)
      10'h000: top_value = BLOCK_ID;
      10'h001: top_value = {31'd0, run_enable};
      10'h002: top_value = {30'd0, active, cfg_idle};
      10'h003: top_value = {26'd0, calo_skew, 2'd0, hodo_skew};
      10'h004: top_value = accepted_bins;
      10'h005: top_value = mask_missing;
      10'h006: top_value = beats_ignored;
      default: begin
        for (int j = 0; j < TRIGGERS; j++) begin
          if (word[3:0] == 4'(j)) begin
            top_value = {12'd0, trigger[j][18:15], 1'b0, trigger[j][14:0]};
          end
        end
      end
    endcase
  end

  // DECODE REGISTER
  // The top registers' read selection spans the south strip, so the decode gets a cycle of its own.
  trf_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (state == SELECT),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    selected_error <= error;
    selected_value <= top_value;
  end

  // ACCESS SEQUENCE
  // A request that drops before its access is done was cut by an APB reset: the access completes but is not answered.
  always_comb begin
    finish = 1'b0;
    finish_rdata = '0;
    case (state)
      DECODE: begin
        finish = selected_error | top_region;
        finish_rdata = (selected_error | cfg_write) ? 32'd0 : selected_value;
      end
      PARTITION: begin
        finish = cfg_ack[part_select];
        finish_rdata = cfg_rdata[32*part_select +: 32];
      end
      TABLE: begin
        finish = (table_wait == 2'd2);
        if (!cfg_write) begin
          finish_rdata = region[1] ? calo_outer_read : calo_inner_read;
        end
      end
      default: begin
      end
    endcase
  end

  assign done = finish & ~cut & request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      core_ready <= 1'b0;
      acknowledge <= 1'b0;
      cut <= 1'b0;
      cfg_req <= '0;
      calo_inner_enable <= 1'b0;
      calo_outer_enable <= 1'b0;
      table_wait <= 2'd0;
    end else begin
      cfg_req <= '0;
      calo_inner_enable <= 1'b0;
      calo_outer_enable <= 1'b0;
      if (!request_seen) begin
        cut <= 1'b1;
      end
      case (state)
        WAIT_LOW: begin
          if (!request_seen & !echo_seen) begin
            core_ready <= 1'b1;
            state <= LISTEN;
          end
        end
        LISTEN: begin
          cut <= 1'b0;
          if (request_seen) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          state <= DECODE;
        end
        DECODE: begin
          if (finish) begin
            state <= done ? ANSWER : LISTEN;
          end else if (part_region) begin
            cfg_req[part_select] <= 1'b1;
            state <= PARTITION;
          end else begin
            calo_inner_enable <= ~region[1];
            calo_outer_enable <= region[1];
            table_wait <= 2'd0;
            state <= TABLE;
          end
        end
        PARTITION: begin
          if (finish) begin
            state <= done ? ANSWER : LISTEN;
          end
        end
        TABLE: begin
          table_wait <= table_wait + 2'd1;
          if (finish) begin
            state <= done ? ANSWER : LISTEN;
          end
        end
        ANSWER: begin
          if (!request_seen) begin
            state <= LISTEN;
          end
        end
        default: begin
          state <= LISTEN;
        end
      endcase
      acknowledge <= (state == ANSWER) ? request_seen : done;
    end
  end

  // RESPONSE
  trf_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // No reset here: an acknowledge that is already on its way to the APB side
  // when a core reset hits must still carry the data of its access.
  always_ff @(posedge response_clk) begin
    response_error <= (state == DECODE) & selected_error;
    response_rdata <= finish_rdata;
  end

  // CONTROL AND THRESHOLDS
  assign register_write = (state == DECODE) & top_region & cfg_write & ~selected_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable <= 1'b0;
      hodo_skew <= 2'd0;
      calo_skew <= 2'd0;
    end else begin
      if (register_write & (word == 10'h001)) begin
        run_enable <= cfg_wdata[0];
      end
      if (register_write & (word == 10'h003)) begin
        hodo_skew <= cfg_wdata[1:0];
        calo_skew <= cfg_wdata[5:4];
      end
    end
  end

  for (genvar j = 0; j < TRIGGERS; j++) begin : g_trigger
    trf_clock_gate u_trigger_gate (
      .clk         (clk),
      .enable      (register_write & (word == 10'h010 + 10'(j))),
      .test_enable (scan_en),
      .gated_clk   (trigger_clk[j])
    );

    always_ff @(posedge trigger_clk[j] or negedge rst_n) begin
      if (!rst_n) begin
        trigger[j] <= '0;
      end else begin
        trigger[j] <= {cfg_wdata[19:16], cfg_wdata[14:0]};
      end
    end

    assign trigger_cfg[20*j +: 20] = {trigger[j][18:15], 1'b0, trigger[j][14:0]};
  end

  // IDLE
  // Reset leaves the block idle, as STATUS reads 1 after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 7'(IDLE_CYCLES);
      cfg_idle <= 1'b1;
    end else begin
      if (beat_accept) begin
        quiet <= 7'd0;
      end else if (!quiet[6]) begin
        quiet <= quiet + 7'd1;
      end
      cfg_idle <= idle_entry;
    end
  end

  // A bin still open when the block turns idle is abandoned in the same cycle (trf_top_bins), so that no
  // later beat can take the tables back from the configuration port.
  assign idle_entry = ~run_enable & quiet[6] & ~beat_accept;

  // COUNTERS
  trf_clock_gate u_bins_gate (
    .clk         (clk),
    .enable      (bin_accept),
    .test_enable (scan_en),
    .gated_clk   (bins_clk)
  );

  trf_clock_gate u_missing_gate (
    .clk         (clk),
    .enable      (hodo_missing | calo_missing),
    .test_enable (scan_en),
    .gated_clk   (missing_clk)
  );

  trf_clock_gate u_ignored_gate (
    .clk         (clk),
    .enable      (beat_ignored),
    .test_enable (scan_en),
    .gated_clk   (ignored_clk)
  );

  always_ff @(posedge bins_clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_bins <= '0;
    end else begin
      accepted_bins <= accepted_bins + 32'd1;
    end
  end

  always_ff @(posedge missing_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_missing <= '0;
    end else begin
      mask_missing <= mask_missing + 32'(hodo_missing) + 32'(calo_missing);
    end
  end

  always_ff @(posedge ignored_clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_ignored <= '0;
    end else begin
      beats_ignored <= beats_ignored + 32'd1;
    end
  end

  assign bins_count = accepted_bins[7:0];

  // CHECKS
  // The partitions take cfg_write, cfg_addr and cfg_wdata over two cycles (a multicycle path in the top's
  // constraints): the bus registers never change in the two cycles before a partition sees cfg_req.
  bus_settled: assert property (@(posedge clk) disable iff (!rst_n)
    (|cfg_req) |-> $stable({cfg_write, cfg_addr, cfg_wdata}) && $past($stable({cfg_write, cfg_addr, cfg_wdata})));

endmodule
