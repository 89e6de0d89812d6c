# Placement reports foretell sign-off slack, which counts the router's extraction
# factors on top of the derates of the constraints.
set_signoff_aim
