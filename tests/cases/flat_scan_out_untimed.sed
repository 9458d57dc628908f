# Flat timing that leaves the hold of every partition scan output untimed, for compare_views
# to reject as a group without a path on one side
s/^\(pin\tu_ch[0-3]\/scan_out\[[0-9]*\]\t[^\t]*\t[^\t]*\t\)[^\t]*$/\1-/
