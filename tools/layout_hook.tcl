# Sourced by every layout stage once the database and constraints are read.

# The router buffers nets that run into or over hardened blocks and memories
# for sharper edges against crosstalk, even without a sign-off aim. No limit
# of the specification asks for it and sign-off does not time crosstalk, yet
# on the top it took about 7,500 buffers on global routes and 3,100 more in
# placement. The cures are turned off; sign-off's electrical check at every
# corner judges slew and load.
set_signoff_parts -noise_cures 0
