# the router writes a congestion report only where it overflows, so reports of an earlier run go first
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] { file delete $report }
