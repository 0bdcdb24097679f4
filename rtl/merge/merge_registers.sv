// Register bus decode and the merge counters.
module merge_registers (
  input  logic        clk,
  input  logic        rst_n,

  // partition register bus
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  // Bits 30 to 22 are not part of any merge register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_done,
  output logic [31:0] reg_rdata,

  // block-ack sessions
  output logic        session_request,
  output logic        session_write,
  output logic [5:0]  session_index,
  output logic        session_enable,
  output logic [5:0]  session_user,
  output logic [3:0]  session_tid,
  output logic [11:0] session_start,
  input  logic        session_ack,
  input  logic [31:0] session_read_data,

  // BSR table
  output logic        bsr_read_request,
  input  logic        bsr_read_done,
  input  logic [27:0] bsr_read_data,

  // counter strobes
  input  logic        descriptor_written,
  input  logic        dropped_written
);

  localparam logic [11:0] DROPPED_ADDRESS = 12'h080;
  localparam logic [11:0] DESCRIPTORS_ADDRESS = 12'h081;

  logic        busy;
  logic        write;
  logic [11:0] address;
  logic        is_session;
  logic        is_bsr;
  logic        next_busy;
  logic        next_is_session;
  logic        complete;
  logic [31:0] read_value;
  logic [31:0] dropped_mpdus;
  logic [31:0] descriptors;

  // REQUEST
  always_ff @(posedge clk) begin
    if (reg_valid) begin
      write          <= reg_write;
      address        <= reg_addr;
      session_enable <= reg_wdata[31];
      session_user   <= reg_wdata[21:16];
      session_tid    <= reg_wdata[15:12];
      session_start  <= reg_wdata[11:0];
    end
  end

  assign is_session = address[11:6] == 6'h00;
  assign is_bsr = address[11:6] == 6'h01;
  assign session_index = address[5:0];
  assign session_write = write;
  assign bsr_read_request = busy & ~write & is_bsr;

  always_comb begin
    complete = busy;
    if (session_request) begin
      complete = session_ack;
    end
    if (bsr_read_request) begin
      complete = bsr_read_done;
    end
  end

  always_comb begin
    read_value = '0;
    if (!write) begin
      if (is_session) begin
        read_value = session_read_data;
      end else if (is_bsr) begin
        read_value = {4'd0, bsr_read_data};
      end else if (address == DROPPED_ADDRESS) begin
        read_value = dropped_mpdus;
      end else if (address == DESCRIPTORS_ADDRESS) begin
        read_value = descriptors;
      end
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (complete) begin
      reg_rdata <= read_value;
    end
  end

  // The session request selects the block-ack table read, so it comes from
  // its own flop, which always equals busy & is_session.
  assign next_busy = reg_valid | (busy & ~complete);
  assign next_is_session = reg_valid ? (reg_addr[11:6] == 6'h00) : is_session;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      session_request <= 1'b0;
      reg_done        <= 1'b0;
    end else begin
      busy            <= next_busy;
      session_request <= next_busy & next_is_session;
      reg_done        <= complete;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_mpdus <= '0;
      descriptors   <= '0;
    end else begin
      dropped_mpdus <= dropped_mpdus + {31'd0, dropped_written};
      descriptors   <= descriptors + {31'd0, descriptor_written};
    end
  end

endmodule
