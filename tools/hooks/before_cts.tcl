# the tree builder trades skew for slack unless a limit bounds it
lappend cts_tool_args -max_skew $::env(CTS_MAX_SKEW)
