# Routed DEF for the layout picture

read_db $::env(ROUTE_DB)
write_def $::env(ROUTE_DEF)
puts "route_def: wrote $::env(ROUTE_DEF)"
