// Window entries held by each remote, counted up when a bundle opens and down on a slice release.
module fcs_window_table
  import fcs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // OPENS FROM THE BUILDER
  input  logic                          open_valid,
  input  logic [REMOTE_BITS-1:0]        open_remote,

  // RELEASES FROM THE SLICES
  input  logic [SLICES-1:0]             slice_release_valid,
  input  logic [SLICES*LOCAL_BITS-1:0]  slice_release_local,

  // LOOKUP FOR THE GRANT IN THE BUILDER
  input  logic [REMOTE_BITS-1:0]        lookup_remote,
  output logic                          lookup_room,       // one entry free
  output logic                          lookup_room_two,   // two entries free

  output logic [REMOTES-1:0]            remote_full
);

  localparam int HALF_BITS = REMOTE_BITS / 2;
  localparam int HALF_LINES = 2 ** HALF_BITS;
  localparam int LOCAL_HALF_BITS = LOCAL_BITS / 2;
  localparam int LOCAL_HALF_LINES = 2 ** LOCAL_HALF_BITS;

  // RELEASE REGISTER
  logic [SLICES-1:0]             release_valid;
  logic [SLICES*LOCAL_BITS-1:0]  release_local;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
    end else begin
      release_valid <= slice_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_local <= slice_release_local;
  end

  // DECODE
  // Every count is stepped down while the registered reset is on, which clears it within the
  // four cycles of the shortest reset, so the counts need no reset gating of their own. The
  // reset is registered here to keep the reset tree off the gate enables.
  logic                        clearing;
  logic [HALF_LINES-1:0]       open_high;
  logic [HALF_LINES-1:0]       open_low;
  logic [LOCAL_HALF_LINES-1:0] release_high [SLICES];
  logic [LOCAL_HALF_LINES-1:0] release_low [SLICES];

  always_ff @(posedge clk) begin
    clearing <= !rst_n;
  end

  always_comb begin
    for (int line = 0; line < HALF_LINES; line++) begin
      open_high[line] = !clearing && open_valid && open_remote[REMOTE_BITS-1 -: HALF_BITS] == HALF_BITS'(line);
      open_low[line] = open_remote[HALF_BITS-1:0] == HALF_BITS'(line);
    end
    for (int lane = 0; lane < SLICES; lane++) begin
      for (int line = 0; line < LOCAL_HALF_LINES; line++) begin
        release_high[lane][line] = clearing
          || release_valid[lane] && release_local[lane*LOCAL_BITS+LOCAL_HALF_BITS +: LOCAL_HALF_BITS] == LOCAL_HALF_BITS'(line);
        release_low[lane][line] = clearing
          || release_local[lane*LOCAL_BITS +: LOCAL_HALF_BITS] == LOCAL_HALF_BITS'(line);
      end
    end
  end

  // ENTRIES HELD PER REMOTE
  // Each count is a thermometer code (bit i set when more than i entries are held),
  // so a step is a shift and the lookup needs no decode.
  logic [WINDOW-1:1] held [REMOTES];

  for (genvar remote = 0; remote < REMOTES; remote++) begin : g_remote
    localparam int LANE = remote % SLICES;
    localparam int LOCAL = remote / SLICES;

    logic              opened;
    logic              released;
    logic              count_clk;
    logic [WINDOW-1:0] count;

    assign opened = open_high[remote / HALF_LINES] && open_low[remote % HALF_LINES];
    assign released = release_high[LANE][LOCAL / LOCAL_HALF_LINES] && release_low[LANE][LOCAL % LOCAL_HALF_LINES];

    // The gate opens only when the count moves, so the flops need no hold path.
    fcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (opened != released),
      .test_enable (test_mode),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (opened) begin
        count <= {count[WINDOW-2:0], 1'b1};
      end else begin
        count <= {1'b0, count[WINDOW-1:1]};
      end
    end

    assign held[remote] = count[WINDOW-1:1];
    assign remote_full[remote] = count[WINDOW-1];

    // never more than a window open, never a release of an entry not held
    always_ff @(posedge clk) begin
      if (rst_n && !clearing) begin
        assert (!(opened && !released && count[WINDOW-1] || released && !opened && !count[0]));
      end
    end
  end

  // LOOKUP
  // An open decided in the previous cycle is still on its way into the count, so it is added here.
  logic [HALF_LINES-1:0] lookup_high;
  logic [HALF_LINES-1:0] lookup_low;
  logic [WINDOW-1:1]     lookup_held;
  logic                  lookup_pending;

  always_comb begin
    for (int line = 0; line < HALF_LINES; line++) begin
      lookup_high[line] = lookup_remote[REMOTE_BITS-1 -: HALF_BITS] == HALF_BITS'(line);
      lookup_low[line] = lookup_remote[HALF_BITS-1:0] == HALF_BITS'(line);
    end
    lookup_held = '0;
    for (int remote = 0; remote < REMOTES; remote++) begin
      lookup_held = lookup_held | held[remote] & {(WINDOW-1){lookup_high[remote / HALF_LINES] && lookup_low[remote % HALF_LINES]}};
    end
  end

  assign lookup_pending = open_valid && open_remote == lookup_remote;
  assign lookup_room = !lookup_held[WINDOW-1] && !(lookup_pending && lookup_held[WINDOW-2]);
  assign lookup_room_two = !lookup_held[WINDOW-2] && !(lookup_pending && lookup_held[WINDOW-3]);

endmodule
