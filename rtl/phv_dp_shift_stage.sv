module phv_dp_shift_stage #(
  parameter int NUM_CONTAINERS = 32,
  parameter int DATA_BITS = 32,
  parameter int STAGE = 0
) (
  input  logic [NUM_CONTAINERS*DATA_BITS-1:0] data_in,
  input  logic [NUM_CONTAINERS*5-1:0]         shift_in,
  output logic [NUM_CONTAINERS*DATA_BITS-1:0] data_out,
  output logic [NUM_CONTAINERS*5-1:0]         shift_out
);

  localparam int DISTANCE = 1 << STAGE;
  localparam int W = DATA_BITS;

  // an entry moves down by DISTANCE when bit STAGE of its count is set, and
  // empty entries carry zero data and a zero count, so the two sources are ORed
  for (genvar p = 0; p < NUM_CONTAINERS; p++) begin : g_position
    logic stay;

    assign stay = ~shift_in[5*p + STAGE];

    if (p + DISTANCE < NUM_CONTAINERS) begin : g_arrive
      logic arrive;

      assign arrive = shift_in[5*(p + DISTANCE) + STAGE];
      assign data_out[W*p +: W] = ({W{stay}} & data_in[W*p +: W]) | ({W{arrive}} & data_in[W*(p + DISTANCE) +: W]);
      assign shift_out[5*p +: 5] = ({5{stay}} & shift_in[5*p +: 5]) | ({5{arrive}} & shift_in[5*(p + DISTANCE) +: 5]);
    end else begin : g_top
      assign data_out[W*p +: W] = {W{stay}} & data_in[W*p +: W];
      assign shift_out[5*p +: 5] = {5{stay}} & shift_in[5*p +: 5];
    end
  end

endmodule
