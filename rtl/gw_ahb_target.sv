// AHB-Lite register target

module gw_ahb_target #(
  parameter int FAIL_BITS = gw_pkg::SRAM_COUNT
) (
  input  logic                   clk,
  input  logic                   hresetn,

  input  logic                   hsel,
  input  logic [5:0]             haddr,
  // Only the NONSEQ and SEQ bit is decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp,

  output logic                   req,
  input  logic                   ack,
  input  logic                   engaged,
  output logic [255:0]           stage,
  output logic [16:0]            command,
  input  logic                   core_aborted,
  input  logic [4*FAIL_BITS-1:0] core_fail
);

  localparam logic [3:0] WORD_COMMAND = 4'd8;
  localparam logic [3:0] WORD_STATUS = 4'd9;
  localparam logic [3:0] WORD_FAIL0 = 4'd12;

  logic                   ack_sync;
  logic                   engaged_sync;
  logic                   ack_armed;
  logic [2:0]             reset_age;
  logic                   handshake_stale;
  logic                   core_held;
  logic                   write_pending;
  logic [3:0]             write_word;
  logic                   error_first;
  logic                   mbist_done;
  logic                   mbist_aborted;
  logic [4*FAIL_BITS-1:0] mbist_fail;

  logic                   accept;
  logic [3:0]             word;
  logic                   word_writable;
  logic                   word_readable;
  logic                   transfer_error;
  logic                   write_done;
  logic                   command_write;
  logic                   mbist_write;
  logic                   handshake_done;
  logic                   req_next;
  logic                   stale_next;
  logic                   held_next;
  logic                   busy_next;
  logic [255:0]           stage_next;
  logic [16:0]            command_next;
  logic                   done_next;
  logic                   aborted_next;
  logic [4*FAIL_BITS-1:0] fail_next;
  logic                   forward;
  logic [31:0]            read_value;

  // Synchronize the acknowledge and the core side's engaged level
  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff u_engaged_sync (
    .clk (clk),
    .d   (engaged),
    .q   (engaged_sync)
  );

  // Decode the address phase
  assign accept = hsel & hready & htrans[1];
  assign word = haddr[5:2];
  assign word_writable = word <= WORD_COMMAND;
  assign word_readable = (word <= WORD_STATUS) | (word >= WORD_FAIL0);
  assign transfer_error = (hsize != 3'd2) | (haddr[1:0] != 2'd0) | ~word_readable | (hwrite & ~word_writable);

  // Complete the data phase of a write
  assign write_done = hresetn & write_pending & hreadyout;
  assign command_write = write_done & (write_word == WORD_COMMAND);
  assign mbist_write = command_write & hwdata[16];

  // Close the handshake only on an acknowledge that rose after the request,
  // because an acknowledge for a request that an AHB reset dropped can still
  // be in the synchronizer when the next request is raised.
  assign handshake_done = req & ack_armed & ack_sync;

  // Hold an open request for three cycles of an AHB reset so that the core
  // can copy the command, then drop it.
  always_comb begin
    if (!hresetn) begin
      req_next = ~reset_age[2] & req & ~handshake_done;
    end else if (command_write) begin
      req_next = 1'b1;
    end else if (handshake_done) begin
      req_next = 1'b0;
    end else begin
      req_next = req;
    end
  end

  // An AHB reset ends this side's part of the handshake, while the core
  // side can still carry out a command that it copied before or during the
  // reset. core_held, set by a reset that meets an open handshake or an
  // engaged core side, keeps busy high from the release until the core side
  // is idle with req seen low and ack low. Writes wait meanwhile, so the
  // next command is raised only when the core side can copy it, and a later
  // reset holds its request as for an idle core side. core_held clears only
  // on engaged and ack both low, which last until the next COMMAND write.
  // A request or acknowledge left over from before the reset is kept out of
  // busy until that write, so busy falls once and stays low until then.
  assign held_next = hresetn ? core_held & (engaged_sync | ack_sync) :
                               core_held | req | ack_sync | engaged_sync;
  assign stale_next = ~hresetn | (handshake_stale & ~command_write);
  assign busy_next = ((req_next | ack_sync) & ~stale_next) | held_next;

  // Count the cycles of an AHB reset
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      reset_age <= {reset_age[1:0], 1'b1};
    end else begin
      reset_age <= 3'd0;
    end
  end

  // Run the request side of the handshake
  always_ff @(posedge clk) begin
    req <= req_next;
    handshake_stale <= stale_next;
    core_held <= held_next;
    ack_armed <= req & req_next & (ack_armed | ~ack_sync);
  end

  // Write staging and command, which have no reset
  always_comb begin
    stage_next = stage;
    for (int k = 0; k < 8; k++) begin
      if (write_done & (write_word == k[3:0])) begin
        stage_next[32*k +: 32] = hwdata;
      end
    end
  end

  assign command_next = command_write ? hwdata[16:0] : command;

  always_ff @(posedge clk) begin
    stage <= stage_next;
    command <= command_next;
  end

  // Clear the results on an MBIST command and copy them when it ends. The
  // core side loads its results before it raises ack and changes them only
  // in a later run, which cannot start until this side drops req, so they
  // are stable whenever handshake_done samples them.
  always_comb begin
    done_next = mbist_done;
    aborted_next = mbist_aborted;
    fail_next = mbist_fail;
    if (!hresetn | mbist_write) begin
      done_next = 1'b0;
      aborted_next = 1'b0;
      fail_next = '0;
    end else if (handshake_done & command[16]) begin
      done_next = 1'b1;
      aborted_next = core_aborted;
      fail_next = core_fail;
    end
  end

  always_ff @(posedge clk) begin
    mbist_done <= done_next;
    mbist_aborted <= aborted_next;
    mbist_fail <= fail_next;
  end

  // Read the values after this edge, so that a read right behind a write
  // sees the write
  assign forward = write_pending & hreadyout & (write_word == word);

  always_comb begin
    read_value = 32'd0;
    if (word < WORD_COMMAND) begin
      read_value = forward ? hwdata : stage[32*word[2:0] +: 32];
    end else if (word == WORD_COMMAND) begin
      read_value[16:0] = forward ? hwdata[16:0] : command;
    end else if (word == WORD_STATUS) begin
      read_value[3:0] = {|fail_next, aborted_next, done_next, busy_next};
    end else if (word >= WORD_FAIL0) begin
      read_value[FAIL_BITS-1:0] = fail_next[FAIL_BITS*word[1:0] +: FAIL_BITS];
    end
  end

  // Drive the bus response
  always_ff @(posedge clk) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
      error_first <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
    end else if (error_first) begin
      error_first <= 1'b0;
      hreadyout <= 1'b1;
    end else if (write_pending & ~hreadyout) begin
      hreadyout <= ~busy_next;
    end else if (accept & transfer_error) begin
      write_pending <= 1'b0;
      error_first <= 1'b1;
      hreadyout <= 1'b0;
      hresp <= 1'b1;
    end else if (accept & hwrite) begin
      write_pending <= 1'b1;
      write_word <= word;
      hreadyout <= ~busy_next;
      hresp <= 1'b0;
    end else if (accept) begin
      write_pending <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= read_value;
    end else begin
      write_pending <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

endmodule
