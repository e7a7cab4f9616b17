# laypnr buffers nets into and over hardened blocks against crosstalk, which no limit
# of the sign-off asks for. On the top that put 13,823 buffers into the global route
# step, so the cures are turned off. Both settings are kept in the database.
set_signoff_parts -noise_cures 0

# The scan ports miss by more than repair can win back, and without this setup repair
# stops early on every other end as well.
set_opt_config -close_reachable 1
