# The database keeps the sign-off aim of placement. The tile's timing views must carry
# the plain delays, since the top applies its own derates and aim.
set_signoff_aim -off
