// Packing of MPDU words into staging lines, and the status line.
module lane_pack
  import ulrx_pkg::*;
(
  input  logic [95:0]  partial_line,
  input  logic [1:0]   partial_words,
  input  logic [31:0]  word,           // padding bytes cleared
  input  logic         append,
  input  logic         flush,
  input  logic [13:0]  length,
  input  logic         fcs_ok,
  input  logic         truncated,
  input  logic [15:0]  frame_control,
  input  logic [15:0]  sequence_control,
  input  logic [15:0]  qos_control,
  input  logic [31:0]  ht_control,
  input  logic         qos_present,
  input  logic         htc_present,
  input  logic         addr4_present,
  input  logic         bsr_present,
  output logic [95:0]  partial_line_next,
  output logic [1:0]   partial_words_next,
  output logic         data_valid,
  output logic [127:0] data_line,
  output logic [99:0]  status_line
);

  // DATA LINE
  for (genvar k = 0; k < 3; k++) begin : slot
    logic here;
    assign here = append & (partial_words == 2'(k));
    assign data_line[32*k +: 32] = (partial_words > 2'(k)) ? partial_line[32*k +: 32] : (here ? word : 32'd0);
    assign partial_line_next[32*k +: 32] = here ? word : partial_line[32*k +: 32];
  end

  assign data_line[127:96] = (append & (partial_words == 2'd3)) ? word : 32'd0;
  assign data_valid = (append & (partial_words == 2'd3)) | (flush & (append | (partial_words != 2'd0)));
  assign partial_words_next = flush ? 2'd0 : partial_words + 2'(append);

  // FIELDS RECEIVED WHOLE
  // A field is taken by bytes as they arrive, so one that ends past the last
  // byte received can hold part of the FCS. It is cleared here at the close.
  logic       fc_whole;
  logic       sequence_whole;
  logic       qos_whole;
  logic       htc_whole;
  logic [5:0] qos_end;
  logic [5:0] htc_end;

  assign qos_end = addr4_present ? 6'd32 : 6'd26;
  assign htc_end = 6'd28 + (addr4_present ? 6'd6 : 6'd0) + (qos_present ? 6'd2 : 6'd0);
  assign fc_whole = length >= 14'd2;
  assign sequence_whole = length >= 14'd24;
  assign qos_whole = length >= 14'(qos_end);
  assign htc_whole = length >= 14'(htc_end);

  // STATUS LINE
  always_comb begin
    status_line = '0;
    status_line[STATUS_LENGTH_LSB +: 14] = length;
    status_line[STATUS_FCS_OK_BIT] = fcs_ok;
    status_line[STATUS_TRUNCATED_BIT] = truncated;
    if (fc_whole) begin
      status_line[STATUS_FC_LSB +: 16] = frame_control;
      status_line[STATUS_QOS_BIT] = qos_present;
      status_line[STATUS_HTC_BIT] = htc_present;
      status_line[STATUS_ADDR4_BIT] = addr4_present;
    end
    if (sequence_whole) begin
      status_line[STATUS_SEQ_CTRL_LSB +: 16] = sequence_control;
    end
    if (qos_whole) begin
      status_line[STATUS_QOS_LSB +: 16] = qos_control;
    end
    if (htc_whole) begin
      status_line[STATUS_HTC_LSB +: 32] = ht_control;
      status_line[STATUS_BSR_BIT] = bsr_present;
    end
  end

endmodule
