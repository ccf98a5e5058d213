# Registers whose cones come from the patched synthesis: none, since the hand patch holds the change
