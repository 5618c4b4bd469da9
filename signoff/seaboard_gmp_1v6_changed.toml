# Seaboard-GMP release 1.6 with its mutants drawn from the modules that the repair touches
# Every other module is simulated as written, so that the draw of the mutants
# check falls on the repaired code and the code around it.
include = ["signoff/seaboard_gmp_1v6.toml"]

[[mutants.keep]]
module = "gmp_sync"
reason = "unchanged since release 1.0, whose sign-off drew its mutants over every module"

[[mutants.keep]]
module = "gmp_reset_sync"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "gmp_clock_gate"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "gmp_nco"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "gmp_derotate"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "gmp_dwell_buffer"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "gmp_fft"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "gmp_monopulse"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "gmp_divider"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "gmp_angle"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "gmp_scatter"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "gmp_map_bank"
reason = "unchanged since release 1.1, whose sign-off drew mutants from it"

[[mutants.keep]]
module = "gmp_regs"
reason = "unchanged since release 1.3, whose sign-off drew mutants from it"

[[mutants.keep]]
module = "gmp_intake"
reason = "unchanged since release 1.5, whose sign-off drew mutants from it"

[[mutants.keep]]
module = "gmp_clutter_lock"
reason = "unchanged since release 1.5, whose sign-off drew mutants from it"

[[mutants.keep]]
module = "gmp_config_sets"
reason = "unchanged since release 1.5, whose sign-off drew mutants from it"
