// AXI4-Lite registers, event counters and the master side of the list window.
module fjf_regs
  import fjf_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                clk_cfg,
  input  logic                cfg_rst_n,            // pin, for the AXI channels
  input  logic                cfg_reset_n,          // registered, for settings and counters
  input  logic                clk_core,

  // AXI4-LITE
  input  logic                axi_awvalid,
  output logic                axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */             // bits 1:0, the strobes give the bytes
  input  logic [11:0]         axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */             // bits 1:0, reads return whole words
  input  logic [11:0]         axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,
  output logic [15:0]         step_rdata,           // read data of the release 1.1 registers
  output logic                step_read_okay,       // read of a 1.1 register, answered OKAY
  output logic                step_write_okay,      // write to STEP_CLEAR, answered OKAY

  // SETTINGS
  output logic                run,
  output logic [SUM_BITS-1:0] threshold,
  output logic [6:0]          row_count,
  output logic [6*HALO-1:0]   halo_map,

  // CORE STATUS AND COUNTER PULSES
  input  logic                core_idle,
  input  logic                core_in_reset,
  input  logic                count_event,
  input  logic                count_jet,
  input  logic                count_stall,
  input  logic                count_backpressure,
  input  logic                count_malformed,
  input  logic                count_skipped_a,
  input  logic                count_skipped_b,
  input  logic                count_out_of_step,
  input  logic [5:0]          drift,
  output logic                reference_request,    // STEP_CLEAR bit 1, for one clk_cfg cycle

  // LIST WINDOW
  output logic                window_request,
  output logic                window_write,
  output logic [1:0]          window_select,
  output logic [6:0]          window_row,
  output logic [63:0]         window_write_data,
  input  logic                window_done,
  input  logic                window_error,
  input  logic [63:0]         window_read_data
);

  // REGISTER MAP
  localparam logic [7:0] CTRL = 8'd0;                // word index, address bits 9:2
  localparam logic [7:0] STATUS = 8'd1;
  localparam logic [7:0] THRESHOLD = 8'd2;
  localparam logic [7:0] ROW_COUNT = 8'd3;
  localparam logic [7:0] EVENTS = 8'd4;
  localparam logic [7:0] JETS = 8'd5;
  localparam logic [7:0] STALL_CYCLES = 8'd6;
  localparam logic [7:0] BACKPRESSURE_CYCLES = 8'd7;
  localparam logic [7:0] MALFORMED = 8'd8;
  localparam logic [7:0] INFO = 8'd9;
  localparam logic [7:0] SKIPPED_A = 8'd10;
  localparam logic [7:0] SKIPPED_B = 8'd11;
  localparam logic [7:0] STEP_CLEAR = 8'd12;
  localparam logic [7:0] HALO_MAP = 8'd16;
  localparam int HALO_REGISTERS = (HALO + 4) / 5;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // COUNTERS
  logic [31:0] events;
  logic [31:0] jets;
  logic [31:0] stall_cycles;
  logic [31:0] backpressure_cycles;
  logic [31:0] malformed;

  fjf_counter u_events (
    .clk_core (clk_core),
    .clear_n  (cfg_reset_n),
    .pulse    (count_event),
    .count    (events)
  );

  fjf_counter u_jets (
    .clk_core (clk_core),
    .clear_n  (cfg_reset_n),
    .pulse    (count_jet),
    .count    (jets)
  );

  fjf_counter u_stall_cycles (
    .clk_core (clk_core),
    .clear_n  (cfg_reset_n),
    .pulse    (count_stall),
    .count    (stall_cycles)
  );

  fjf_counter u_backpressure_cycles (
    .clk_core (clk_core),
    .clear_n  (cfg_reset_n),
    .pulse    (count_backpressure),
    .count    (backpressure_cycles)
  );

  fjf_counter u_malformed (
    .clk_core (clk_core),
    .clear_n  (cfg_reset_n),
    .pulse    (count_malformed),
    .count    (malformed)
  );

  // SIDES OUT OF STEP
  logic        step_clear;                          // STEP_CLEAR bit 0, for one clk_cfg cycle
  logic [15:0] skipped_a;
  logic [15:0] skipped_b;
  logic        out_of_step_pulse;
  logic        out_of_step;

  fjf_saturating_counter u_skipped_a (
    .clk_core (clk_core),
    .clear_n  (cfg_reset_n),
    .clear    (step_clear),
    .pulse    (count_skipped_a),
    .count    (skipped_a)
  );

  fjf_saturating_counter u_skipped_b (
    .clk_core (clk_core),
    .clear_n  (cfg_reset_n),
    .clear    (step_clear),
    .pulse    (count_skipped_b),
    .count    (skipped_b)
  );

  always_ff @(posedge clk_core) begin
    if (!cfg_reset_n) begin
      out_of_step_pulse <= 1'b0;
      out_of_step <= 1'b0;
    end else begin
      out_of_step_pulse <= count_out_of_step;
      if (step_clear) begin
        out_of_step <= 1'b0;
      end else if (out_of_step_pulse) begin
        out_of_step <= 1'b1;
      end
    end
  end

  // CHANNEL CAPTURE
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [11:2] write_address;                       // byte lanes come from the strobes
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:2] read_address;

  // The channel flops take the reset straight from the pin, and the pin also
  // gates every ready and valid, so that the channels are quiet from the first
  // cycle of a reset and accept again in the first cycle after it.
  logic bvalid_q;
  logic rvalid_q;

  assign axi_awready = cfg_rst_n & !aw_full;
  assign axi_wready = cfg_rst_n & !w_full;
  assign axi_arready = cfg_rst_n & !ar_full;
  assign axi_bvalid = cfg_rst_n & bvalid_q;
  assign axi_rvalid = cfg_rst_n & rvalid_q;

  always_ff @(posedge clk_cfg) begin
    if (axi_awvalid & axi_awready)
      write_address <= axi_awaddr[11:2];
    if (axi_wvalid & axi_wready) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (axi_arvalid & axi_arready)
      read_address <= axi_araddr[11:2];
  end

  // REGISTER IMAGES
  logic [31:0] staging;
  logic [31:0] halo_image [HALO_REGISTERS];

  always_comb begin
    for (int r = 0; r < HALO_REGISTERS; r++) begin
      halo_image[r] = '0;
      for (int i = 0; i < 5; i++)
        if (5 * r + i < HALO)
          halo_image[r][6*i +: 6] = halo_map[6*(5*r+i) +: 6];
    end
  end

  // WRITE DECODE
  logic        write_in_window;
  logic        write_upper;
  logic [7:0]  write_index;
  logic [31:0] write_current;
  logic [31:0] write_merged;
  logic        write_writable;
  logic        write_row_count_bad;
  logic        write_register_ok;

  assign write_in_window = write_address[11:10] != 2'b00;
  assign write_upper = write_address[2];
  assign write_index = write_address[9:2];

  always_comb begin
    write_current = '0;
    write_writable = 1'b0;
    if (write_in_window) begin
      write_current = staging;
    end else begin
      case (write_index)
        CTRL: begin
          write_current = {31'd0, run};
          write_writable = 1'b1;
        end
        THRESHOLD: begin
          write_current = {{(32 - SUM_BITS){1'b0}}, threshold};
          write_writable = 1'b1;
        end
        ROW_COUNT: begin
          write_current = {25'd0, row_count};
          write_writable = 1'b1;
        end
        default: begin
          for (int r = 0; r < HALO_REGISTERS; r++)
            if (write_index == HALO_MAP + 8'(r))
              write_writable = 1'b1;
        end
      endcase
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++)
      write_merged[8*b +: 8] = write_strobe[b] ? write_data[8*b +: 8] : write_current[8*b +: 8];
  end

  assign write_row_count_bad = write_merged[6:0] == 7'd0 || write_merged[6:0] > 7'(ENTRIES);
  assign write_register_ok = write_writable && !(write_index == ROW_COUNT && write_row_count_bad);

  // READ DECODE
  logic        read_in_window;
  logic        read_upper;
  logic [7:0]  read_index;
  logic [31:0] read_value;
  logic        read_mapped;

  assign read_in_window = read_address[11:10] != 2'b00;
  assign read_upper = read_address[2];
  assign read_index = read_address[9:2];

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_index)
      CTRL:                read_value = {31'd0, run};
      STATUS:              read_value = {30'd0, core_in_reset, core_idle};
      THRESHOLD:           read_value = {{(32 - SUM_BITS){1'b0}}, threshold};
      ROW_COUNT:           read_value = {25'd0, row_count};
      EVENTS:              read_value = events;
      JETS:                read_value = jets;
      STALL_CYCLES:        read_value = stall_cycles;
      BACKPRESSURE_CYCLES: read_value = backpressure_cycles;
      MALFORMED:           read_value = malformed;
      INFO:                read_value = 32'(ENTRIES);
      default: begin
        read_mapped = 1'b0;
        for (int r = 0; r < HALO_REGISTERS; r++)
          if (read_index == HALO_MAP + 8'(r)) begin
            read_value = halo_image[r];
            read_mapped = 1'b1;
          end
      end
    endcase
  end

  // RELEASE 1.1 DECODE
  // The 1.0 decode still answers these addresses with SLVERR and 0. The top
  // turns that into OKAY and ORs in this data, so the 1.0 read path is left
  // as it was.
  logic [15:0] step_value;
  logic        step_read_hit;
  logic        step_write_hit;

  always_comb begin
    case (read_index)
      STATUS:    step_value = {2'd0, drift, 5'd0, out_of_step, 2'd0};
      SKIPPED_A: step_value = skipped_a;
      SKIPPED_B: step_value = skipped_b;
      default:   step_value = '0;
    endcase
  end

  assign step_read_hit = !read_in_window && (read_index == SKIPPED_A || read_index == SKIPPED_B
                                             || read_index == STEP_CLEAR);
  assign step_write_hit = !write_in_window && write_index == STEP_CLEAR;

  // ACCESS ORDER
  // One access is served at a time, a write ahead of a read that is ready in
  // the same cycle. A window access waits until the sequencer has dropped
  // done and error from the previous one, which after a register reset may
  // still be open.
  logic window_free;
  logic write_pending;
  logic read_pending;
  logic write_uses_window;
  logic read_uses_window;
  logic write_start;
  logic read_start;
  logic window_end;
  logic window_ok;

  assign window_free = !window_request & !window_done & !window_error;
  assign write_pending = cfg_rst_n & aw_full & w_full & !bvalid_q & !window_request;
  assign read_pending = cfg_rst_n & ar_full & !rvalid_q & !window_request;
  assign write_uses_window = write_in_window & write_upper & (write_strobe == 4'hf) & !core_in_reset;
  assign read_uses_window = read_in_window & !core_in_reset;
  assign write_start = write_pending & (!write_uses_window | window_free);
  assign read_start = read_pending & !write_start & (!read_uses_window | window_free);

  // A done seen together with core_in_reset still counts, because the
  // sequencer finished the access before its reset took effect.
  assign window_end = window_request & (window_done | window_error | core_in_reset);
  assign window_ok = window_done & !window_error;

  // TRANSACTIONS
  logic window_upper;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      bvalid_q <= 1'b0;
      axi_bresp <= OKAY;
      rvalid_q <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= '0;
      window_request <= 1'b0;
    end else begin

      // Channels
      if (axi_awvalid & axi_awready)
        aw_full <= 1'b1;
      if (axi_wvalid & axi_wready)
        w_full <= 1'b1;
      if (axi_arvalid & axi_arready)
        ar_full <= 1'b1;
      if (axi_bready)
        bvalid_q <= 1'b0;
      if (axi_rready)
        rvalid_q <= 1'b0;

      // Write start
      if (write_start) begin
        if (write_uses_window) begin
          window_request <= 1'b1;
        end else begin
          aw_full <= 1'b0;
          w_full <= 1'b0;
          bvalid_q <= 1'b1;
          if (write_in_window)
            axi_bresp <= write_upper ? SLVERR : OKAY;
          else
            axi_bresp <= write_register_ok ? OKAY : SLVERR;
        end
      end

      // Read start
      if (read_start) begin
        if (read_uses_window) begin
          window_request <= 1'b1;
        end else begin
          ar_full <= 1'b0;
          rvalid_q <= 1'b1;
          axi_rresp <= read_mapped && !read_in_window ? OKAY : SLVERR;
          axi_rdata <= read_in_window ? 32'd0 : read_value;
        end
      end

      // Window end
      if (window_end) begin
        window_request <= 1'b0;
        if (window_write) begin
          aw_full <= 1'b0;
          w_full <= 1'b0;
          bvalid_q <= 1'b1;
          axi_bresp <= window_ok ? OKAY : SLVERR;
        end else begin
          ar_full <= 1'b0;
          rvalid_q <= 1'b1;
          axi_rresp <= window_ok ? OKAY : SLVERR;
          if (!window_ok)
            axi_rdata <= 32'd0;
          else if (window_upper)
            axi_rdata <= window_read_data[63:32];
          else
            axi_rdata <= window_read_data[31:0];
        end
      end

    end
  end

  // SETTINGS
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      run <= 1'b0;
      threshold <= SUM_BITS'(10);
      row_count <= 7'(ENTRIES);
      halo_map <= '0;
    end else if (write_start && !write_in_window && write_register_ok) begin
      if (write_index == CTRL)
        run <= write_merged[0];
      if (write_index == THRESHOLD)
        threshold <= write_merged[SUM_BITS-1:0];
      if (write_index == ROW_COUNT)
        row_count <= write_merged[6:0];
      // Each halo map bit takes only its own byte lane, so the map, which
      // stands with the feeders, is written without a merge with its old
      // value.
      for (int r = 0; r < HALO_REGISTERS; r++)
        if (write_index == HALO_MAP + 8'(r))
          for (int i = 0; i < 5; i++)
            if (5 * r + i < HALO)
              for (int k = 0; k < 6; k++)
                if (write_strobe[(6*i+k)/8])
                  halo_map[6*(5*r+i)+k] <= write_data[6*i+k];
    end
  end

  // RELEASE 1.1 RESPONSES
  // The 1.1 read data and response flags follow the address while no
  // response is offered, and hold from the edge that offers one. A window
  // access offers its response with the window address still held, so they
  // are 0 for it. They so take no part of the access order, whose window
  // flags come from the sequencer late in the cycle.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      step_rdata <= '0;
      step_read_okay <= 1'b0;
      step_write_okay <= 1'b0;
    end else begin
      if (!rvalid_q) begin
        step_rdata <= read_in_window ? 16'd0 : step_value;
        step_read_okay <= step_read_hit;
      end
      if (!bvalid_q) begin
        step_write_okay <= step_write_hit;
      end
    end
  end

  // STEP CLEAR
  // Both bits act on the two clk_core edges that end the clk_cfg cycle in
  // which the response is first offered.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      step_clear <= 1'b0;
      reference_request <= 1'b0;
    end else begin
      step_clear <= write_start && step_write_hit && write_strobe[0] && write_data[0];
      reference_request <= write_start && step_write_hit && write_strobe[0] && write_data[1];
    end
  end

  // LIST WINDOW ACCESS
  // The window address and data have no reset, so that a register reset never
  // changes a word that the sequencer is still writing.
  always_ff @(posedge clk_cfg) begin
    if (write_start && write_uses_window) begin
      window_write <= 1'b1;
      window_select <= write_address[11:10] - 2'd1;
      window_row <= write_address[9:3];
    end else if (read_start && read_uses_window) begin
      window_write <= 1'b0;
      window_select <= read_address[11:10] - 2'd1;
      window_row <= read_address[9:3];
      window_upper <= read_upper;
    end
    if (write_start && write_in_window && !write_upper)
      staging <= write_merged;
  end

  assign window_write_data = {write_data, staging};

endmodule
