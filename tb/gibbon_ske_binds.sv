// Unit checkers bound into the design for the top-level testbench. Sign-off's
// bench must not reach inside the design, so only the project's own runs add
// this file.

bind ske_bank_array ske_bank_array_checker #(.LANES(LANES)) u_checker (.*);

// The pass-through has no reset port, so its checker takes the clk domain's
// main reset from the top level by name.
bind ske_passthrough ske_passthrough_checker u_checker (.*, .rst_n(gibbon_ske.clk_rst_n));
