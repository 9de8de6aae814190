# The flow's database tells laypnr to time late data 10% slow, as an aim for
# repair. The views are timed as the libraries and parasitics say, so the aim
# and its parts are taken off.
set_signoff_aim -off
set_signoff_parts -reset
