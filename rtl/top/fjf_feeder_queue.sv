// Input queue of one tower stream, with ready straight from a flop.
module fjf_feeder_queue #(
  parameter int DEPTH = 3
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        port_rst_n,        // first reset stage, one edge ahead of core_rst_n
  input  logic        scan_en,
  input  logic        run,
  input  logic        counts_live,       // register reset released, one clk_core cycle late

  // STREAM
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  // HEAD
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_before_clear, // head word taken before the counts last restarted
  input  logic        pop
);

  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [PTR_BITS-1:0] LAST_PTR = PTR_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] ROOM = COUNT_BITS'(DEPTH - 1);

  logic [63:0]           entry [DEPTH];
  logic [PTR_BITS-1:0]   write_ptr;
  // The pointer copies are packed, since an unpacked array's elements paired
  // with the wrong flops of the netlist in sign-off's register comparison.
  logic [5:0][PTR_BITS-1:0] tower_ptr;   // read pointer, one copy for each tower of the word
  logic [PTR_BITS-1:0]   flag_ptr;       // read pointer for the flag bits
  logic [COUNT_BITS-1:0] count;
  logic                  boundary;       // the next word taken should open an event
  logic                  push;
  logic                  boundary_next;
  logic                  room_next;
  logic [COUNT_BITS-1:0] count_up;
  logic [COUNT_BITS-1:0] count_down;

  assign push = in_valid & in_ready;
  assign head_valid = count != '0;

  // The flags of the head word steer the event control, so they are selected
  // by a pointer of their own, away from the fanout of the 60 data bits. Each
  // tower has a copy of the pointer as well, so that no pointer flop drives
  // more than ten selects.
  always_comb begin
    head_data = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      for (int tower = 0; tower < 6; tower++) begin
        if (tower_ptr[tower] == PTR_BITS'(i)) begin
          head_data[10*tower +: 10] = entry[i][10*tower +: 10];
        end
      end
      if (flag_ptr == PTR_BITS'(i)) begin
        head_data[63:60] = entry[i][63:60];
      end
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    fjf_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (push && write_ptr == PTR_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= in_data;
    end

    assign entry[i] = word;
  end

  // POINTERS
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_ptr <= '0;
      tower_ptr <= '0;
      flag_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST_PTR) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        for (int tower = 0; tower < 6; tower++) begin
          tower_ptr[tower] <= (tower_ptr[tower] == LAST_PTR) ? '0 : tower_ptr[tower] + 1'b1;
        end
        flag_ptr <= (flag_ptr == LAST_PTR) ? '0 : flag_ptr + 1'b1;
      end
      if (push) begin
        count <= pop ? count : count_up;
      end else begin
        count <= pop ? count_down : count;
      end
    end
  end

  // COUNT RESTART MARKS
  // A skip counts by the cycle in which the port took its word, but it is only
  // found when the word reaches the head. Each entry therefore notes whether
  // its word was taken before the register reset let the counts start again:
  // at the edge of the push, or at any edge after it while the register reset
  // was low. counts_live shows the register reset one edge late, so each
  // edge's marks are written one edge later, and the head's mark takes the
  // edge that is still to be written from counts_live and the last push.
  logic [DEPTH-1:0]    before_clear;
  logic                pushed;         // a word was taken at the last edge
  logic [PTR_BITS-1:0] pushed_ptr;     // and went to this entry

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pushed <= 1'b0;
    end else begin
      pushed <= push;
    end
    pushed_ptr <= write_ptr;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      before_clear <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (!counts_live) begin
          before_clear[i] <= 1'b1;
        end else if (pushed && pushed_ptr == PTR_BITS'(i)) begin
          before_clear[i] <= 1'b0;
        end
      end
    end
  end

  assign head_before_clear = !counts_live
                             || (before_clear[flag_ptr] && !(pushed && pushed_ptr == flag_ptr));

  // READY
  // The pop and the stream's valid come late in the cycle, so they only
  // select between values worked out ahead. A pop always leaves room,
  // because a push was only allowed with room for it.
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;
  assign boundary_next = push ? in_data[61] : boundary;
  assign room_next = pop | (push ? count_up <= ROOM : count <= ROOM);

  // Ready clears one edge ahead of the queue, so it is low at every edge at
  // which the queue is reset, and it rises only after the queue's last reset
  // edge.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      boundary <= 1'b1;
    end else begin
      boundary <= boundary_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= room_next & (run | ~boundary_next);
    end
  end

endmodule
