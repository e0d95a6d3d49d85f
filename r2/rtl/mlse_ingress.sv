// Channelizer input, frame assembly and frame descriptors
//
// Beats enter a two-entry skid buffer straight from the pins, so in_ready can
// come from a flop. The head beat then moves into a hold register together
// with its stream's enable and slot flags, which keeps the 160-way lookups
// off the assembly logic. Assembly takes the held beat, applies the drop
// rules, pairs beats into frame-buffer words and, once a frame's last word is
// written, queues its descriptor. A frame gets a slot and a descriptor credit
// on its first beat, and waits there while either is missing. The head of the
// descriptor FIFO is held in registers. The scheduler keeps the one-hot copy
// of the head's stream beside its own state, from the streams and the queue
// count that it is given here.

module mlse_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic [7:0]   in_stream,
  input  logic [1:0]   in_mode,
  input  logic         in_first,
  input  logic [1:0]   in_mark,

  output logic [7:0]   enable_stream,
  input  logic         stream_enabled,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [7:0]   desc_stream,
  output logic         desc_slot,
  output logic [1:0]   desc_mode,
  output logic [1:0]   desc_mark,
  output logic [7:0]   second_stream,
  output logic [7:0]   push_stream,
  output logic [4:0]   desc_count,
  output logic         push_waiting,

  input  logic         slot_free,
  input  logic [7:0]   slot_free_stream,
  input  logic         slot_free_slot,

  output logic         fb_write,
  input  logic         fb_write_ready,
  output logic [9:0]   fb_write_addr,
  output logic [127:0] fb_write_data,

  output logic [1:0]   drop,
  output logic         busy
);

  localparam int Streams    = 160;
  localparam int BeatWidth  = 77;
  localparam int DescDepth  = 16;
  localparam int DescWidth  = 13;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Skid buffer
  logic [BeatWidth-1:0] skid [2];
  logic [BeatWidth-1:0] head;
  logic                 skid_write_pointer;
  logic                 skid_read_pointer;
  logic [1:0]           skid_count;
  logic [1:0]           skid_count_next;
  logic                 accept;
  logic                 skid_pop;

  assign accept = in_valid & in_ready;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic skid_clk;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && skid_write_pointer == 1'(entry)),
      .test_enable (test_enable),
      .gated_clk   (skid_clk)
    );

    logic [BeatWidth-1:0] stored;

    always_ff @(posedge skid_clk) begin
      stored <= {in_first, in_mark, in_mode, in_stream, in_data};
    end

    assign skid[entry] = stored;
  end

  assign skid_count_next = skid_count + 2'(accept) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer  <= 1'b0;
      skid_count         <= 2'd0;
      in_ready           <= 1'b0;
    end else begin
      if (accept) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
      skid_count <= skid_count_next;
      in_ready   <= skid_count_next != 2'd2;
    end
  end

  assign head = skid[skid_read_pointer];

  // Head fields
  logic        head_first;
  logic [1:0]  head_mark;
  logic [1:0]  head_mode;
  logic [7:0]  head_stream;
  logic [63:0] head_data;
  logic        head_in_range;

  assign {head_first, head_mark, head_mode, head_stream, head_data} = head;
  assign head_in_range = head_stream < 8'(Streams);
  assign enable_stream = head_stream;

  // Held beat
  logic        beat_valid;
  logic        beat_first;
  logic [1:0]  beat_mark;
  logic [1:0]  beat_mode;
  logic [7:0]  beat_stream;
  logic [63:0] beat_data;
  logic        beat_enabled;
  logic [1:0]  beat_slot_busy;
  logic        take;
  logic        load;

  assign load     = skid_count != 2'd0 && (!beat_valid || take);
  assign skid_pop = load;

  logic beat_clk;

  mlse_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first  <= head_first;
    beat_mark   <= head_mark;
    beat_mode   <= head_mode;
    beat_stream <= head_stream;
    beat_data   <= head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      beat_valid <= 1'b0;
    end else if (load) begin
      beat_valid <= 1'b1;
    end else if (take) begin
      beat_valid <= 1'b0;
    end
  end

  // Slot flags, one pair a stream
  logic [Streams-1:0] slot0_busy;
  logic [Streams-1:0] slot1_busy;
  logic               allocate;
  logic               allocate_slot;
  logic               drop_partial;
  logic               drop_reject;
  logic               frame_open;
  logic               frame_dropping;
  logic [7:0]         frame_stream;
  logic               frame_slot;
  logic [1:0]         frame_mode;
  logic [1:0]         frame_mark;
  logic [1:0]         frame_beats;

  // Sixteen streams a bank, each bank clocked only by the reset or a change
  // of one of its flags
  for (genvar bank = 0; bank < Streams / 16; bank++) begin : g_slot_bank
    logic        bank_clk;
    logic [15:0] slot0_stored;
    logic [15:0] slot1_stored;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_q | (allocate && beat_stream[7:4] == 4'(bank))
                    | (slot_free && slot_free_stream[7:4] == 4'(bank))
                    | (drop_partial && frame_stream[7:4] == 4'(bank))),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      for (int index = 0; index < 16; index++) begin
        logic [7:0] stream;
        stream = 8'(16 * bank + index);
        if (!rst_q) begin
          slot0_stored[index] <= 1'b0;
          slot1_stored[index] <= 1'b0;
        end else begin
          if (allocate && beat_stream == stream && !allocate_slot) begin
            slot0_stored[index] <= 1'b1;
          end else if ((slot_free && slot_free_stream == stream && !slot_free_slot)
                       || (drop_partial && frame_stream == stream && !frame_slot)) begin
            slot0_stored[index] <= 1'b0;
          end
          if (allocate && beat_stream == stream && allocate_slot) begin
            slot1_stored[index] <= 1'b1;
          end else if ((slot_free && slot_free_stream == stream && slot_free_slot)
                       || (drop_partial && frame_stream == stream && frame_slot)) begin
            slot1_stored[index] <= 1'b0;
          end
        end
      end
    end

    assign slot0_busy[16*bank +: 16] = slot0_stored;
    assign slot1_busy[16*bank +: 16] = slot1_stored;
  end

  // Lookup for the head beat, with this cycle's flag changes bypassed
  logic [1:0] head_slot_busy;
  logic [1:0] head_slot_set;
  logic [1:0] head_slot_clear;
  logic [1:0] held_slot_clear;

  always_comb begin
    head_slot_set   = '0;
    head_slot_clear = '0;
    held_slot_clear = '0;
    if (allocate && beat_stream == head_stream) begin
      head_slot_set[allocate_slot] = 1'b1;
    end
    if (drop_partial && frame_stream == head_stream) begin
      head_slot_clear[frame_slot] = 1'b1;
    end
    if (slot_free && slot_free_stream == head_stream) begin
      head_slot_clear[slot_free_slot] = 1'b1;
    end
    if (slot_free && slot_free_stream == beat_stream) begin
      held_slot_clear[slot_free_slot] = 1'b1;
    end
  end

  assign head_slot_busy = head_in_range ? {slot1_busy[head_stream], slot0_busy[head_stream]} : 2'b00;

  always_ff @(posedge clk) begin
    if (load) begin
      beat_enabled   <= stream_enabled;
      beat_slot_busy <= (head_slot_busy & ~head_slot_clear) | head_slot_set;
    end else begin
      beat_slot_busy <= beat_slot_busy & ~held_slot_clear;
    end
  end

  // Drop rules and slot choice
  logic [4:0] credits;
  logic       reject;
  logic       partial;
  logic [1:0] slot_busy;
  logic       can_start;
  logic       odd_beat;
  logic       write_valid;
  logic       write_last;
  logic       frame_live;

  assign frame_live = frame_open & ~frame_dropping;
  assign reject     = beat_mode == 2'd3 || !beat_enabled;
  assign partial    = frame_live;
  assign odd_beat   = frame_beats[0];

  always_comb begin
    slot_busy = beat_slot_busy;
    if (partial && frame_stream == beat_stream) begin
      slot_busy[frame_slot] = 1'b0;
    end
  end

  assign can_start     = slot_busy != 2'b11 && (credits != 5'd0 || partial);
  assign allocate_slot = slot_busy[0];

  always_comb begin
    if (!beat_valid) begin
      take = 1'b0;
    end else if (beat_first) begin
      take = reject || can_start;
    end else begin
      take = !(frame_live && odd_beat && write_valid);
    end
  end

  assign allocate     = take & beat_first & ~reject;
  assign drop_partial = take & beat_first & partial;
  assign drop_reject  = take & beat_first & reject;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      drop <= 2'b00;
    end else begin
      drop <= {drop_reject, drop_partial};
    end
  end

  // Frame state
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      frame_open     <= 1'b0;
      frame_dropping <= 1'b0;
      frame_beats    <= 2'd0;
    end else if (take && beat_first) begin
      frame_open     <= 1'b1;
      frame_dropping <= reject;
      frame_beats    <= 2'd1;
    end else if (take && frame_open) begin
      frame_beats <= frame_beats + 2'd1;
      if (frame_beats == 2'd3) begin
        frame_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      frame_stream <= beat_stream;
      frame_slot   <= allocate_slot;
      frame_mode   <= beat_mode;
      frame_mark   <= beat_mark;
    end
  end

  // Even beats wait for their partner
  logic        low_load;
  logic        low_clk;
  logic [63:0] low_data;

  assign low_load = allocate | (take & ~beat_first & frame_live & ~odd_beat);

  mlse_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_data <= beat_data;
  end

  // Frame-buffer write
  logic       write_load;
  logic       write_clk;
  logic [1:0] write_mode;
  logic [1:0] write_mark;
  logic       write_done;

  assign write_load = take & ~beat_first & frame_live & odd_beat;
  assign write_done = write_valid & fb_write_ready;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_valid <= 1'b0;
    end else if (write_load) begin
      write_valid <= 1'b1;
    end else if (write_done) begin
      write_valid <= 1'b0;
    end
  end

  mlse_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    fb_write_addr <= {frame_stream, frame_slot, frame_beats[1]};
    fb_write_data <= {beat_data, low_data};
    write_last    <= frame_beats == 2'd3;
    write_mode    <= frame_mode;
    write_mark    <= frame_mark;
  end

  assign fb_write = write_valid;

  // Descriptor FIFO
  logic [DescWidth-1:0] descriptors [DescDepth];
  logic [3:0]           desc_write_pointer;
  logic [3:0]           desc_read_pointer;
  logic [4:0]           desc_count_next;
  logic                 desc_push;
  logic                 desc_pop;
  logic [DescWidth-1:0] push_word;

  assign push_waiting    = write_valid & write_last;
  assign desc_push       = write_done & write_last;
  assign desc_pop        = desc_valid & desc_ready;
  assign desc_count_next = desc_count + 5'(desc_push) - 5'(desc_pop);
  assign push_word       = {fb_write_addr[9:1], write_mode, write_mark};

  // The entry is written while the frame's last word waits for the frame
  // buffer, so that fb_write_ready (late, behind the scheduler's issue) only
  // moves the pointers. The frame holds a credit, so the FIFO has a free
  // entry at the write pointer.
  logic entry_clk;

  mlse_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push_waiting),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    descriptors[desc_write_pointer] <= push_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      desc_write_pointer <= 4'd0;
      desc_read_pointer  <= 4'd0;
      desc_count         <= 5'd0;
      desc_valid         <= 1'b0;
      credits            <= 5'(DescDepth);
    end else begin
      if (desc_push) begin
        desc_write_pointer <= desc_write_pointer + 4'd1;
      end
      if (desc_pop) begin
        desc_read_pointer <= desc_read_pointer + 4'd1;
      end
      desc_count <= desc_count_next;
      desc_valid <= desc_count_next != 5'd0;
      credits    <= credits - 5'(allocate) + 5'(drop_partial) + 5'(desc_pop);
    end
  end

  // Head of the FIFO in registers. A pop loads the entry behind the head.
  // While the FIFO is empty, or empties in this cycle, the waiting descriptor
  // is loaded even before its push goes ahead, because desc_valid says
  // whether the head holds one.
  logic [DescWidth-1:0] second_word;
  logic                 take_second;
  logic                 take_push;

  assign second_word = descriptors[desc_read_pointer + 4'd1];
  assign take_second = desc_pop && desc_count != 5'd1;
  assign take_push   = push_waiting && (desc_count == 5'd0 || (desc_count == 5'd1 && desc_pop));

  logic head_clk;

  mlse_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take_second | take_push),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (take_second) begin
      {desc_stream, desc_slot, desc_mode, desc_mark} <= second_word;
    end else begin
      {desc_stream, desc_slot, desc_mode, desc_mark} <= push_word;
    end
  end

  assign second_stream = second_word[12:5];
  assign push_stream   = push_word[12:5];

  // Frames in flight
  always_ff @(posedge clk) begin
    busy <= skid_count != 2'd0 || beat_valid || frame_open || write_valid
            || desc_count != 5'd0 || (slot0_busy | slot1_busy) != '0;
  end

endmodule
