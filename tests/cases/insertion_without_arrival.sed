# A shift-mode clock insertion log without scan_clk's early rising arrivals
/^arrival scan_clk shift fast early rise /d
