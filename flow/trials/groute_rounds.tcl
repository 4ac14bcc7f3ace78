# Twice the rounds on overflow in the last global route
set groute_congestion_iterations 200
