# Rhodesite-VCE scan flops

# Replace every flop by its scan twin before the power grid exists, since scan_replace crashes on IHP once it does
scan_replace
