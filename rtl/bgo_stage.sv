module bgo_stage (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // pass set-up, held from pass_start to the next pass
  input  logic pass_start,
  input  logic [17:0] pass_beats,
  input  logic pass_framed,
  input  logic pass_split,

  // q rows sent in this pass, a split pass holds at most 128 rows unsent
  input  logic [7:0] rows_sent,

  // stream port
  input  logic port_valid,
  input  logic [63:0] port_data,
  input  logic port_last,
  output logic port_ready,

  // odd rows of a split pass, to and from the other stage
  output logic forward_valid,
  output logic [63:0] forward_data,
  input  logic forward_room_idle,
  input  logic forward_room_busy,
  input  logic in_forward_valid,
  input  logic [63:0] in_forward_data,
  output logic room_idle,
  output logic room_busy,

  // packet state
  output logic packet_done,
  output logic mismatch,

  // reads from the feed
  input  logic read_en,
  input  logic [8:0] read_addr,
  output logic [63:0] read_data,
  input  logic row_take,
  output logic row_ready,

  // macros
  output logic mem0_ce,
  output logic mem0_we,
  output logic [7:0] mem0_addr,
  output logic mem1_ce,
  output logic mem1_we,
  output logic [7:0] mem1_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem0_rdata,
  input  logic [63:0] mem1_rdata
);

  localparam logic [1:0] PHASE_DONE = 2'd0;
  localparam logic [1:0] PHASE_TAKE = 2'd1;
  localparam logic [1:0] PHASE_FILL = 2'd2;
  localparam logic [1:0] PHASE_DRAIN = 2'd3;

  // port registers
  logic ready_q;
  logic fill_q;
  logic beat_valid_q;
  logic beat_fill_q;
  logic beat_last_q;
  logic [63:0] beat_data_q;
  logic take_now;

  assign port_ready = ready_q;
  assign take_now = ready_q & port_valid;

  always_ff @(posedge clk) begin
    beat_data_q <= port_data;
    beat_last_q <= port_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
      beat_fill_q <= 1'b0;
    end else begin
      beat_valid_q <= take_now | fill_q;
      beat_fill_q <= fill_q;
    end
  end

  // packet framing
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic [17:0] remaining;
  logic [17:0] remaining_next;
  logic left_zero;
  logic left_one;
  logic left_two;
  logic [9:0] count;
  logic [9:0] count_next;
  logic produce;
  logic at_end;
  logic more_idle;
  logic last_expected;
  logic mismatch_next;

  assign produce = beat_valid_q & (phase == PHASE_TAKE | phase == PHASE_FILL);
  assign count_next = pass_start ? '0 : count + {9'd0, produce};
  assign remaining_next = pass_start ? pass_beats : remaining - {17'd0, produce};
  assign at_end = left_one;

  always_comb begin
    phase_next = phase;
    mismatch_next = mismatch;
    if (pass_start) begin
      phase_next = pass_beats == '0 ? PHASE_DONE : PHASE_TAKE;
      mismatch_next = 1'b0;
    end else if (beat_valid_q) begin
      case (phase)
        PHASE_TAKE: begin
          if (pass_framed & beat_last_q) begin
            phase_next = at_end ? PHASE_DONE : PHASE_FILL;
            mismatch_next = mismatch | ~at_end;
          end else if (at_end) begin
            phase_next = pass_framed ? PHASE_DRAIN : PHASE_DONE;
            mismatch_next = mismatch | pass_framed;
          end
        end
        PHASE_FILL: begin
          if (at_end) begin
            phase_next = PHASE_DONE;
          end
        end
        PHASE_DRAIN: begin
          if (beat_last_q) begin
            phase_next = PHASE_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_DONE;
      mismatch <= 1'b0;
      count <= '0;
      remaining <= '0;
      left_zero <= 1'b1;
      left_one <= 1'b0;
      left_two <= 1'b0;
    end else begin
      phase <= phase_next;
      mismatch <= mismatch_next;
      count <= count_next;
      remaining <= remaining_next;
      left_zero <= ~more_idle;
      left_one <= last_expected;
      left_two <= remaining_next == 18'd2;
    end
  end

  assign packet_done = phase == PHASE_DONE;

  // beat routing, odd rows of a split pass go to the other stage
  logic local_valid;
  logic [63:0] beat_data;
  logic in_valid;
  logic [63:0] in_data;

  assign beat_data = beat_fill_q ? '0 : beat_data_q;
  assign local_valid = produce & ~(pass_split & count[2]);
  assign forward_valid = produce & pass_split & count[2];
  assign forward_data = beat_data;
  assign in_valid = local_valid | in_forward_valid;
  assign in_data = in_forward_valid ? in_forward_data : beat_data;

  // write skid
  // A read always gets its macro and a write that meets it waits in the
  // skid. Reads in consecutive cycles use different macros, so a waiting
  // write goes in the next cycle.
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic skid_head;
  logic [63:0] skid_data [2];
  logic candidate_valid;
  logic [63:0] candidate_data;
  logic [8:0] write_ptr;
  logic collision;
  logic write;
  logic push;
  logic pop;
  logic push_slot;

  assign candidate_valid = skid_count != 2'd0 | in_valid;
  assign candidate_data = skid_count != 2'd0 ? skid_data[skid_head] : in_data;
  assign collision = candidate_valid & read_en & (read_addr[0] == write_ptr[0]);
  assign write = candidate_valid & ~collision;
  assign push = in_valid & (skid_count != 2'd0 | collision);
  assign pop = write & skid_count != 2'd0;
  assign push_slot = skid_head ^ skid_count[0];
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic entry_clk;

    bgo_clock_gate u_gate (
      .clk(clk),
      .enable(push & push_slot == 1'(e)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    logic [63:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign skid_data[e] = entry;
  end

  // occupancy, a row's four places are freed by the read of its last beat
  logic [9:0] occupancy;
  logic [9:0] occupancy_next;
  logic row_free;

  assign row_free = read_en & read_addr[1:0] == 2'd3;
  assign occupancy_next = occupancy + {9'd0, in_valid} - {7'd0, row_free, 2'd0};

  // rows complete in the macros and rows handed to the feed
  logic [7:0] rows_written;
  logic [7:0] rows_taken;

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      skid_count <= '0;
      skid_head <= 1'b0;
      write_ptr <= '0;
      occupancy <= '0;
      rows_written <= '0;
      rows_taken <= '0;
    end else begin
      skid_count <= skid_count_next;
      if (pop) begin
        skid_head <= ~skid_head;
      end
      if (write) begin
        write_ptr <= write_ptr + 9'd1;
      end
      if (write & write_ptr[1:0] == 2'd3) begin
        rows_written <= rows_written + 8'd1;
      end
      if (row_take) begin
        rows_taken <= rows_taken + 8'd1;
      end
      occupancy <= occupancy_next;
    end
  end

  assign row_ready = rows_written != rows_taken;

  // room for a beat two cycles ahead, with or without one beat before it
  // A one-lane feed takes a row every eight cycles, half the port rate, so a
  // Gram pass stages at most 16 rows ahead of it. Rows staged beyond that
  // would be worked off after the last beat and eat into the factor step.
  localparam logic [9:0] GRAM_LIMIT = bgo_pkg::LANES == 1 ? 10'd64 : 10'd512;

  logic [9:0] limit;

  assign limit = pass_split ? 10'd512 : GRAM_LIMIT;
  assign room_idle = occupancy_next < limit;
  assign room_busy = skid_count_next <= 2'd1 & occupancy_next + 10'd1 < limit;

  // ready and fill grant for the beat after the next
  // Both cases for the beat on the pins now are prepared from registers, and
  // port_valid and port_last pick one, so that ready drops right after a
  // TLAST or the last expected beat.
  logic [9:0] index_next;
  logic more_busy;
  logic dest_idle;
  logic dest_busy;
  logic room_when_idle;
  logic room_when_busy;
  logic [7:0] unsent_idle;
  logic [7:0] unsent_busy;
  logic place_idle;
  logic place_busy;
  logic fill_room;
  logic fill_more;
  logic ready_next;
  logic fill_next;

  // beats still expected after the one on the pins now
  always_comb begin
    if (pass_start) begin
      more_idle = pass_beats != '0;
      last_expected = pass_beats == 18'd1;
    end else if (produce) begin
      more_idle = ~left_one;
      last_expected = left_two;
    end else begin
      more_idle = ~left_zero;
      last_expected = left_one;
    end
  end

  assign index_next = count_next + 10'd1;
  assign more_busy = more_idle & ~last_expected;
  assign dest_idle = pass_split & count_next[2];
  assign dest_busy = pass_split & index_next[2];
  assign unsent_idle = count_next[9:2] - rows_sent;
  assign unsent_busy = index_next[9:2] - rows_sent;
  assign place_idle = ~pass_split | count_next[1:0] != 2'd0 | unsent_idle != 8'd128;
  assign place_busy = ~pass_split | index_next[1:0] != 2'd0 | unsent_busy != 8'd128;

  always_comb begin
    if (dest_idle) begin
      room_when_idle = forward_room_idle & place_idle;
    end else begin
      room_when_idle = room_idle & place_idle;
    end
    if (dest_busy) begin
      room_when_busy = (dest_idle ? forward_room_busy : forward_room_idle) & place_busy;
    end else begin
      room_when_busy = (dest_idle ? room_idle : room_busy) & place_busy;
    end
  end

  always_comb begin
    ready_next = 1'b0;
    case (phase_next)
      PHASE_TAKE: begin
        if (take_now) begin
          if (pass_framed & port_last) begin
            ready_next = 1'b0;
          end else if (last_expected) begin
            ready_next = pass_framed;
          end else begin
            ready_next = more_busy & room_when_busy;
          end
        end else begin
          ready_next = more_idle & room_when_idle;
        end
      end
      PHASE_DRAIN: begin
        ready_next = ~(take_now & port_last);
      end
      default: begin
      end
    endcase
  end

  assign fill_more = fill_q ? more_busy : more_idle;
  assign fill_room = fill_q ? room_when_busy : room_when_idle;
  assign fill_next = phase_next == PHASE_FILL & fill_more & fill_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      fill_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      fill_q <= fill_next;
    end
  end

  // macro ports
  logic write_macro;
  logic write0;
  logic write1;

  assign write_macro = write_ptr[0];
  assign write0 = write & ~write_macro;
  assign write1 = write & write_macro;
  assign mem0_ce = write0 | (read_en & ~read_addr[0]);
  assign mem0_we = write0;
  assign mem0_addr = write0 ? write_ptr[8:1] : read_addr[8:1];
  assign mem1_ce = write1 | (read_en & read_addr[0]);
  assign mem1_we = write1;
  assign mem1_addr = write1 ? write_ptr[8:1] : read_addr[8:1];
  assign mem_wdata = candidate_data;

  // read data register
  logic read_pending;
  logic read_macro;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= read_addr[0];
  end

  bgo_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_macro ? mem1_rdata : mem0_rdata;
  end

endmodule
