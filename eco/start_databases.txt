# Release 1.1 final DEFs that ECO 1 starts from, rebuilt from a clean checkout
# block             md5 of the final DEF
douala_peq          1f85400a498404fce7b2d211475d8a4f
douala_peq_2lane    359d72c5c77aa6d585e5b7e4a974ae4a
