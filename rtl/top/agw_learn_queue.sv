module agw_learn_queue
  import agw_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [1:0]             frame,

  input  logic                   record_valid,
  input  logic [E_USED-1:0]      record,
  output logic                   admit,

  output logic                   head_valid,
  output logic [E_USED-1:0]      head_record,
  output logic [1:0]             head_bank,
  output logic [BUCKET_BITS-1:0] head_bucket,
  input  logic                   take
);

  localparam int DEPTH = 64;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // records that admit no longer covers once it falls: the one at the pins,
  // the one in the port register and the one in the stage register
  localparam int IN_FLIGHT = 3;

  // the write port is left free in this frame for the read-ahead. A record
  // read in frame 0 is at the head in frame 2, the hub's learn slot.
  localparam logic [1:0] READ_FRAME = 2'd0;

  // a record admitted in cycle c is written in cycle c + 3
  localparam logic [1:0] WRITE_DELAY = 2'd3;

  logic                    stage_valid;
  logic [E_USED-1:0]       stage_record;
  logic                    stage_clock;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   used;

  logic                    write;
  logic [31:0]             write_crc;
  logic [CODE_BITS-1:0]    write_data;
  logic                    read;
  logic                    read_pending;
  logic [CODE_BITS-1:0]    read_data;
  logic [E_USED-1:0]       read_record;
  logic [1:0]              read_bank;
  logic [BUCKET_BITS-1:0]  read_bucket;

  logic                    second_valid;
  logic [E_USED-1:0]       second_record;
  logic [1:0]              second_bank;
  logic [BUCKET_BITS-1:0]  second_bucket;
  logic                    prefetch_full;
  logic                    head_load;
  logic                    second_load;
  logic                    head_clock;
  logic                    second_clock;

  // stage register beside the macro, so that the wire from the port register
  // and the hash below take a cycle each
  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= record_valid;
  end

  agw_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (record_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_record <= record;
  end

  // admission, low in frame 1 so that nothing reaches the write port in frame 0
  assign admit = used < (POINTER_BITS + 1)'(DEPTH - IN_FLIGHT) && frame + WRITE_DELAY != READ_FRAME;

  // pointers and fill level
  assign write = stage_valid;

  always_ff @(posedge clk) begin
    if (reset)
      write_pointer <= '0;
    else if (write)
      write_pointer <= write_pointer + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      read_pointer <= '0;
    else if (read)
      read_pointer <= read_pointer + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      used <= '0;
    else if (write)
      used <= used + 1'b1;
    else if (read)
      used <= used - 1'b1;
  end

  // writes never wait, because the stage register cannot stall. A read takes a
  // cycle without a write, and only when the prefetch has room for its data,
  // so the second record and a pending read never meet.
  assign prefetch_full = head_valid && !take && (second_valid || read_pending);
  assign read = !write && used != '0 && !prefetch_full;

  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= read;
  end

  // bank and bucket are hashed on the way in and kept in spare bits of the
  // word, because the hash does not fit behind the macro's read in one cycle
  agw_key_hash u_hash (
    .key (stage_record[KEY_LSB +: KEY_BITS]),
    .crc (write_crc)
  );

  assign write_data = {{(CODE_BITS - E_USED - 2 - BUCKET_BITS){1'b0}},
                       write_crc[2 +: BUCKET_BITS],
                       write_crc[1:0],
                       stage_record};

  agw_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (write || read),
    .we    (write),
    .addr  (write ? write_pointer : read_pointer),
    .wdata (write_data),
    .rdata (read_data)
  );

  assign read_record = read_data[E_USED-1:0];
  assign read_bank = read_data[E_USED +: 2];
  assign read_bucket = read_data[E_USED + 2 +: BUCKET_BITS];

  // prefetch, head and second record
  assign head_load = (take || !head_valid) && (second_valid || read_pending);
  assign second_load = read_pending && head_valid && !take;

  always_ff @(posedge clk) begin
    if (reset)
      head_valid <= 1'b0;
    else if (take)
      head_valid <= second_valid || read_pending;
    else
      head_valid <= head_valid || read_pending;
  end

  always_ff @(posedge clk) begin
    if (reset)
      second_valid <= 1'b0;
    else
      second_valid <= !take && (second_valid || second_load);
  end

  agw_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (second_valid) begin
      head_record <= second_record;
      head_bank <= second_bank;
      head_bucket <= second_bucket;
    end
    else begin
      head_record <= read_record;
      head_bank <= read_bank;
      head_bucket <= read_bucket;
    end
  end

  agw_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_record <= read_record;
    second_bank <= read_bank;
    second_bucket <= read_bucket;
  end

  // queue checks, off until reset is known
  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    write |-> used != (POINTER_BITS + 1)'(DEPTH));

  read_frame_free: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    frame == READ_FRAME |-> !write);

  take_from_head: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    take |-> head_valid);

  prefetch_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(second_valid && read_pending));

endmodule
