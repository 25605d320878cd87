# The tree builder trades skew for slack unless a limit bounds it.
lappend ::cts_options -max_skew $::clock_skew_limit
