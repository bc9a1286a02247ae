# Mutants of the patched register block and sequencer alone, a probe beside the metal revision's sign-off.
# The top takes mutants too, since the command cannot keep it; modules that synthesis flattens away need no keep.
# It takes the design, macros and limits from the metal revision's configuration.
include = "signoff/alabaster_pcg_metal.toml"

[[mutants.keep]]
module = "pcg_lane"
reason = "probe of the register block and sequencer, where the metal patch lies"

[[mutants.keep]]
module = "pcg_reduce"
reason = "probe of the register block and sequencer, where the metal patch lies"

[[mutants.keep]]
module = "pcg_vector"
reason = "probe of the register block and sequencer, where the metal patch lies"

[[mutants.keep]]
module = "pcg_scalar"
reason = "probe of the register block and sequencer, where the metal patch lies"

[[mutants.keep]]
module = "pcg_ahb"
reason = "probe of the register block and sequencer, where the metal patch lies"

[[mutants.keep]]
module = "pcg_bridge"
reason = "probe of the register block and sequencer, where the metal patch lies"

[[mutants.keep]]
module = "pcg_input"
reason = "probe of the register block and sequencer, where the metal patch lies"

[[mutants.keep]]
module = "pcg_output"
reason = "probe of the register block and sequencer, where the metal patch lies"

[[mutants.keep]]
module = "reset_sync"
reason = "probe of the register block and sequencer, where the metal patch lies"

[[mutants.keep]]
module = "clock_gate"
reason = "probe of the register block and sequencer, where the metal patch lies"
