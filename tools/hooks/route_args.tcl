# ROUTE TIME LIMIT
# A detailed route that has not closed within an hour stops with its markers, and the stage fails.
set route_extra_args [list -droute_time_limit 3600]
