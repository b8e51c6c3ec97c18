module tci_reset_stage #(
  parameter int BRANCHES = 1,
  parameter int LEAVES = 1
) (
  input  logic                clk,
  input  logic                port_rst_n,
  output logic [BRANCHES-1:0] branch_rst_n,
  output logic [LEAVES-1:0]   leaf_rst_n
);

  logic port_rst_n_q;

  always_ff @(posedge clk) begin
    port_rst_n_q <= port_rst_n;
  end

  // the copies are identical by function, so keep stops synthesis from merging them
  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
    (* keep *)
    always_ff @(posedge clk) begin
      branch_rst_n[branch] <= port_rst_n_q;
    end
  end

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    (* keep *)
    always_ff @(posedge clk) begin
      leaf_rst_n[leaf] <= branch_rst_n[leaf % BRANCHES];
    end
  end

endmodule
