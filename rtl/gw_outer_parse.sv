// Outer header parse

module gw_outer_parse
  import gw_pkg::*;
(
  input  logic [511:0] beat,
  output logic         has_tag,
  output logic         plain,
  output logic         has_srh,
  output logic [7:0]   length,
  output logic [7:0]   left,
  output logic         family4,
  output logic         family6,
  output logic [3:0]   reason
);

  // SRH start without and with the tag
  localparam int SRH_UNTAGGED = 54;
  localparam int SRH_TAGGED = 58;

  // Inner headers past the window, by SRH length
  localparam int FAR_UNTAGGED = (191 - SRH_UNTAGGED - 8) / 8;
  localparam int FAR_TAGGED = (191 - SRH_TAGGED - 8) / 8;

  logic [7:0]  next_header;
  logic [7:0]  srh_next;
  logic [7:0]  routing_type;
  logic [7:0]  last_entry;
  logic        ethertype_ok;
  logic        version_ok;
  logic        srh_bad;
  logic        inner_far;

  // Number the window bytes from the first on the wire
  logic [0:63][7:0] octets;

  assign octets = beat;

  // Read Ethernet and the outer IPv6 header
  assign has_tag = {octets[12], octets[13]} == 16'h8100;
  assign ethertype_ok = ({octets[12], octets[13]} == 16'h86DD) |
                        (has_tag & ({octets[16], octets[17]} == 16'h86DD));
  assign version_ok = has_tag ? (octets[18] >> 4) == 8'd6 : (octets[14] >> 4) == 8'd6;
  assign next_header = has_tag ? octets[24] : octets[20];
  assign has_srh = next_header == 8'd43;
  assign plain = (next_header == 8'd4) | (next_header == 8'd41);

  // Read the SRH fixed part
  assign srh_next = has_tag ? octets[SRH_TAGGED] : octets[SRH_UNTAGGED];
  assign length = has_tag ? octets[SRH_TAGGED + 1] : octets[SRH_UNTAGGED + 1];
  assign routing_type = has_tag ? octets[SRH_TAGGED + 2] : octets[SRH_UNTAGGED + 2];
  assign left = has_tag ? octets[SRH_TAGGED + 3] : octets[SRH_UNTAGGED + 3];
  assign last_entry = has_tag ? octets[SRH_TAGGED + 4] : octets[SRH_UNTAGGED + 4];

  assign srh_bad = (routing_type != 8'd4) | (last_entry > 8'd4) | (left > last_entry) |
                   ({2'b00, length} < {1'b0, last_entry, 1'b0} + 10'd2);
  assign inner_far = has_tag ? length > 8'(FAR_TAGGED) : length > 8'(FAR_UNTAGGED);

  // Take the inner type
  assign family4 = has_srh ? srh_next == 8'd4 : next_header == 8'd4;
  assign family6 = has_srh ? srh_next == 8'd41 : next_header == 8'd41;

  // Give the first outer reason
  always_comb begin
    if (!ethertype_ok) begin
      reason = REASON_NOT_IPV6;
    end else if (!version_ok) begin
      reason = REASON_BAD_IPV6;
    end else if (!has_srh && !plain) begin
      reason = REASON_NOT_SRV6;
    end else if (has_srh && srh_bad) begin
      reason = REASON_BAD_SRH;
    end else if (!family4 && !family6) begin
      reason = REASON_BAD_INNER;
    end else if (has_srh && inner_far) begin
      reason = REASON_WINDOW;
    end else begin
      reason = REASON_NONE;
    end
  end

endmodule
