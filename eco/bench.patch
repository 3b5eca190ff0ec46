Release 1.1: testbench and reference model for the new reset behaviour
Written by scripts/eco_patches.sh from an edited copy; make applies it with patch -p1.

