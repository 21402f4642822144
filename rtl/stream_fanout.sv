// ============================================================================
// stream_fanout.sv
// Stream distribution tree to the egress ports
// ============================================================================

module stream_fanout (
  input  logic clk, rst,
  input  mdr_pkg::stream_sym_t [1:0] stream,
  input  logic [3:0] epoch_target,
  output mdr_pkg::stream_sym_t [31:0][1:0] port_stream,
  output logic [31:0][3:0] port_target,
  output logic [31:0] port_rst);

  import mdr_pkg::stream_sym_t, mdr_pkg::PORTS, mdr_pkg::FANOUT_STAGES;

  // --------------------------------------------------------------------------
  // Tree shape
  // --------------------------------------------------------------------------
  // One region per die half as in the pin plan: ports 0-15 on the left
  // (banks 0, 7, 6), ports 16-31 on the right (banks 1, 2, 3). One group per
  // bank, so a group register drives at most eight port registers.
  localparam int REGIONS = 2;
  localparam int GROUPS  = 6;

  function automatic int group_of(input int port);
    if (port < 3)  return 0;
    if (port < 8)  return 1;
    if (port < 16) return 2;
    if (port < 19) return 3;
    if (port < 24) return 4;
    return 5;
  endfunction

  function automatic int region_of(input int group);
    return group / 3;
  endfunction

  if (FANOUT_STAGES != 3) begin : g_stage_check
    $error("stream_fanout has three register stages, FANOUT_STAGES is %0d", FANOUT_STAGES);
  end

  // --------------------------------------------------------------------------
  // Register stages
  // --------------------------------------------------------------------------
  // The copies, epoch targets included, carry identical values. keep on each
  // process stops opt_merge from folding a stage's flip-flops into one
  // register with a die-wide fanout (keep on the variables alone does not).
  // The power-on reset takes the same tree, so that no synchronous reset net
  // spans the die in one hop. Each stage is set at once by rst and released
  // by the clock, so every port enters reset with rst and leaves it
  // FANOUT_STAGES slots after it.
  stream_sym_t [REGIONS-1:0][1:0] region_stage;
  stream_sym_t [GROUPS-1:0][1:0]  group_stage;
  stream_sym_t [PORTS-1:0][1:0]   port_stage;
  logic        [REGIONS-1:0]      region_rst;
  logic        [GROUPS-1:0]       group_rst;
  logic        [REGIONS-1:0][3:0] region_target;
  logic        [GROUPS-1:0][3:0]  group_target;

  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    (* keep *)
    always_ff @(posedge clk) begin
      region_stage[r]  <= stream;
      region_target[r] <= epoch_target;
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) region_rst[r] <= 1'b1;
      else     region_rst[r] <= 1'b0;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clk) begin
      group_stage[g]  <= region_stage[region_of(g)];
      group_target[g] <= region_target[region_of(g)];
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) group_rst[g] <= 1'b1;
      else     group_rst[g] <= region_rst[region_of(g)];
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam int GROUP = group_of(p);
    (* keep *)
    always_ff @(posedge clk) begin
      port_stage[p]  <= group_stage[GROUP];
      port_target[p] <= group_target[GROUP];
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) port_rst[p] <= 1'b1;
      else     port_rst[p] <= group_rst[GROUP];
    assign port_stream[p] = port_stage[p];
  end

endmodule
