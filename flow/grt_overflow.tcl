# Overflow of the global routes stored in a database after the repairs, which the detailed route takes as its
# guides. An incremental session with no edits reads them back; where they overflow, the router says by how much.
read_db $::env(ODB_FILE)
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORT_FILE)
puts "stored routes read back"
