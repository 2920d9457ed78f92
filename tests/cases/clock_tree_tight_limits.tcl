# limits far below any built tree, so that the report must fail
set insertion_limit 50
set skew_limit 2
