# Expected: FAIL clock spread slow func: .* at most 10 ps
set flat::spread_limit 10.0
