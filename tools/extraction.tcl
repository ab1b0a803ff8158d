# Extraction engine of laypnr, sourced by the flow just before each extraction of routed wires
#
# laypnr 0.25.0's default engine ("main") cuts each routed shape into pieces of at most -max_res ohms and
# spreads its capacitance along them. Its older engine e6c046fa keeps a run of wire whole up to -max_res,
# as the sign-off's extraction keeps a shape whole, and with the flow's -max_res and -context_depth its
# figures came closest to the sign-off's (run record "Extraction correlation"). The commits 164eeb49 and
# 79f63564 gave the same figures as e6c046fa, and f48ff27f the same as main.
set_extraction_version e6c046fa
