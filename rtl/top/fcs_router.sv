// Steers scheduler notices and audits to the slice that owns the remote, with no register on the way.
module fcs_router
  import fcs_pkg::*;
(
  // FROM THE SCHEDULER
  input  logic                   bundle_valid,
  input  logic [REMOTE_BITS-1:0] bundle_remote,
  input  logic                   sent_valid,
  input  logic [REMOTE_BITS-1:0] sent_remote,
  input  logic                   audit_valid,
  input  logic [REMOTE_BITS-1:0] audit_remote,

  // TO THE SLICES
  output logic [SLICES-1:0]      slice_bundle_valid,
  output logic [LOCAL_BITS-1:0]  bundle_local,
  output logic [SLICES-1:0]      slice_sent_valid,
  output logic [LOCAL_BITS-1:0]  sent_local,
  output logic [SLICES-1:0]      slice_audit_valid,
  output logic [LOCAL_BITS-1:0]  audit_local
);

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    assign slice_bundle_valid[k] = bundle_valid & (bundle_remote[1:0] == 2'(k));
    assign slice_sent_valid[k] = sent_valid & (sent_remote[1:0] == 2'(k));
    assign slice_audit_valid[k] = audit_valid & (audit_remote[1:0] == 2'(k));
  end

  assign bundle_local = bundle_remote[REMOTE_BITS-1:2];
  assign sent_local = sent_remote[REMOTE_BITS-1:2];
  assign audit_local = audit_remote[REMOTE_BITS-1:2];

endmodule
