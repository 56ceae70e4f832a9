# Crossings between pix_clk and cfg_clk, in the derivative's top level, which holds the base's as u_core

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regport.commit_acknowledge", "u_core.u_regport.commit_request", "u_core.u_regport.error_acknowledge", "u_core.u_regport.error_request"]
reason = "commit and raster error handshakes; each request is a level held until its synchronized acknowledge returns"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_core.u_pix_reset_sync.first_stage"]
reason = "pixel reset pin, asserted asynchronously"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_core.u_cfg_reset_sync.first_stage"]
reason = "register port reset pin, asserted asynchronously"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_core.u_cfg_reset_pix_sync.first_stage"]
reason = "register port reset pin into pix_clk, which clears the pix side's receivers of the commit request and the raster error acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regport.control_working", "u_core.u_parameter_bank.g_sim_table[*].word_working", "u_core.u_parameter_bank.sim_shift_working", "u_core.u_parameter_bank.g_decay[*].level_working", "u_core.u_curves.u_curve_bank.g_curve[*].g_knot[*].knot_working"]
to = ["u_core.u_regport.control_shadow", "u_core.u_parameter_bank.sim_table_shadow", "u_core.u_parameter_bank.sim_shift_shadow", "u_core.u_parameter_bank.decay_shadow", "u_core.u_curves.u_curve_bank.g_curve[*].curve_shadow"]
reason = "working registers are held while a commit is pending, and the shadows load only at a frame start that sees the synchronized commit request"
