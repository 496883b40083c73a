// Two-entry refill buffer, packet decode and the layer configuration registers.
module refill_port (
  input  logic        clk,
  input  logic        rst_ni,
  input  logic        refill_valid,
  output logic        refill_ready,
  input  logic [1:0]  refill_type,
  input  logic        refill_last,
  input  logic [63:0] refill_data,
  input  logic        block_empty,
  input  logic        act_ready,            // head tile beat may be written
  output logic [63:0] head_data,
  output logic        act_take,
  output logic        weight_header_take,
  output logic        weight_beat_take,
  output logic [6:0]  last_step,            // K - 1
  output logic [6:0]  last_pass,            // P - 1
  output logic [4:0]  shift,
  output logic        relu,
  output logic [23:0] channel_map
);

  localparam logic [1:0]  TYPE_CONFIG = 2'd0;
  localparam logic [1:0]  TYPE_WEIGHT = 2'd1;
  localparam logic [1:0]  TYPE_TILE = 2'd2;
  localparam logic [23:0] IDENTITY_MAP = 24'hfac688;

  // BUFFER ENTRIES
  logic        ready_q;                     // refill_ready, for the loads inside the block
  logic        accept;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [63:0] entry_data [2];
  logic [1:0]  entry_type [2];
  logic        entry_last [2];

  assign accept = refill_valid & ready_q;

  // While ready is high the entry under the write pointer is free, so it follows the input until a
  // beat is accepted. That keeps refill_valid off the enables of the 134 entry bits.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      entry_data[write_pointer] <= refill_data;
      entry_type[write_pointer] <= refill_type;
      entry_last[write_pointer] <= refill_last;
    end
  end

  // HEAD
  logic       head_valid;
  logic [1:0] head_type;
  logic       head_last;
  logic       header_due;                   // a weight beat at the head is a packet header
  logic       head_go;
  logic       taken;

  assign head_valid = count != 2'd0;
  assign head_data = entry_data[read_pointer];
  assign head_type = entry_type[read_pointer];
  assign head_last = entry_last[read_pointer];

  always_comb begin
    case (head_type)
      TYPE_CONFIG: head_go = block_empty;
      TYPE_WEIGHT: head_go = block_empty | ~header_due;
      TYPE_TILE:   head_go = act_ready;
      default:     head_go = 1'b1;
    endcase
  end

  assign taken = head_valid & head_go;
  assign act_take = taken & (head_type == TYPE_TILE);
  assign weight_header_take = taken & (head_type == TYPE_WEIGHT) & header_due;
  assign weight_beat_take = taken & (head_type == TYPE_WEIGHT) & ~header_due;

  // POINTERS AND READY
  // The ready register counts itself as a possible accept, so it never depends on refill_valid.
  // The count register leaves out the last cycle's accept, which is added from its own flop, so
  // refill_valid reaches two flops through one gate each. The write pointer's step is computed
  // ahead from flops and kept apart, so refill_valid only selects it.
  logic [1:0] count_held;                   // entries, without the last cycle's accept
  logic       accept_q;
  logic [1:0] committed;
  (* keep *)
  logic       pointer_step;                 // write pointer after an accept

  assign count = count_held + 2'(accept_q);
  assign committed = count - 2'(taken) + 2'(ready_q);
  assign pointer_step = write_pointer ^ ready_q;

  // Ready is low in reset, so accept_q clears at the first clock edge of the synchronized reset.
  always_ff @(posedge clk) begin
    accept_q <= accept;
  end

  always_ff @(posedge clk or negedge rst_ni) begin
    if (!rst_ni) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count_held <= 2'd0;
      ready_q <= 1'b0;
      header_due <= 1'b1;
    end else begin
      write_pointer <= refill_valid ? pointer_step : write_pointer;
      read_pointer <= read_pointer ^ taken;
      count_held <= count - 2'(taken);
      ready_q <= committed <= 2'd1;
      if (taken) begin
        header_due <= head_last;
      end
    end
  end

  // READY PORT REGISTER
  // A copy of the ready register drives the port alone, so that its output is not slowed by the
  // entry enables. Keep stops synthesis from merging it with ready_q.
  (* keep *)
  always_ff @(posedge clk or negedge rst_ni) begin
    if (!rst_ni) begin
      refill_ready <= 1'b0;
    end else begin
      refill_ready <= committed <= 2'd1;
    end
  end

  // CONFIGURATION
  logic config_take;

  assign config_take = taken & (head_type == TYPE_CONFIG);

  always_ff @(posedge clk or negedge rst_ni) begin
    if (!rst_ni) begin
      last_step <= 7'd5;
      last_pass <= 7'd0;
      shift <= 5'd0;
      relu <= 1'b0;
      channel_map <= IDENTITY_MAP;
    end else if (config_take) begin
      last_step <= head_data[6:0] - 7'd1;
      last_pass <= head_data[14:8] - 7'd1;
      shift <= head_data[20:16];
      relu <= head_data[24];
      channel_map <= head_data[55:32];
    end
  end

endmodule
