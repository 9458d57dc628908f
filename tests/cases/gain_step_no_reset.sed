# The channel's gain step register loses its reset value
/gain_step <= UNITY_STEP;/d
