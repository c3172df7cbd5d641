# Partition pin edge bounds of run signoff-2, with the slow upper bound of col_data cut to 0.05 ns,
# below every edge that the top delivers there.
set part_pin_ceiling 0.6
set part_pin_edges {
  slow {
    bist_check   {0.000 0.276}
    bist_clear   {0.000 0.331}
    bist_data    {0.000 0.322}
    bist_en      {0.000 0.288}
    bist_expect  {0.000 0.341}
    bist_men     {0.000 0.265}
    bist_ren     {0.000 0.404}
    bist_wen     {0.000 0.308}
    clk_core     {0.098 0.139}
    coef_req     {0.000 0.600}
    coef_write   {0.000 0.370}
    col_valid    {0.000 0.130}
    row_cal      {0.000 0.600}
    row_dither   {0.000 0.201}
    row_sign     {0.000 0.248}
    row_start    {0.000 0.600}
    rst_n        {0.000 0.600}
    scan_en      {0.000 0.254}
    test_mode    {0.000 0.150}
    bist_addr    {0.000 0.422}
    coef_addr    {0.000 0.491}
    coef_wdata   {0.000 0.600}
    col_data     {0.000 0.050}
    row_amp      {0.000 0.551}
    row_phase    {0.000 0.533}
    scan_in      {0.000 0.600}
  }
  typ {
    bist_check   {0.000 0.183}
    bist_clear   {0.000 0.218}
    bist_data    {0.000 0.213}
    bist_en      {0.000 0.191}
    bist_expect  {0.000 0.225}
    bist_men     {0.000 0.175}
    bist_ren     {0.000 0.265}
    bist_wen     {0.000 0.202}
    clk_core     {0.058 0.097}
    coef_req     {0.000 0.474}
    coef_write   {0.000 0.243}
    col_valid    {0.000 0.088}
    row_cal      {0.000 0.600}
    row_dither   {0.000 0.135}
    row_sign     {0.000 0.165}
    row_start    {0.000 0.600}
    rst_n        {0.000 0.451}
    scan_en      {0.000 0.191}
    test_mode    {0.000 0.115}
    bist_addr    {0.000 0.277}
    coef_addr    {0.000 0.323}
    coef_wdata   {0.000 0.537}
    col_data     {0.000 0.107}
    row_amp      {0.000 0.362}
    row_phase    {0.000 0.350}
    scan_in      {0.000 0.600}
  }
  fast {
    bist_check   {0.000 0.123}
    bist_clear   {0.000 0.146}
    bist_data    {0.000 0.143}
    bist_en      {0.000 0.129}
    bist_expect  {0.000 0.150}
    bist_men     {0.000 0.119}
    bist_ren     {0.000 0.176}
    bist_wen     {0.000 0.136}
    clk_core     {0.038 0.070}
    coef_req     {0.000 0.313}
    coef_write   {0.000 0.162}
    col_valid    {0.000 0.061}
    row_cal      {0.000 0.470}
    row_dither   {0.000 0.094}
    row_sign     {0.000 0.111}
    row_start    {0.000 0.600}
    rst_n        {0.000 0.311}
    scan_en      {0.000 0.180}
    test_mode    {0.000 0.087}
    bist_addr    {0.000 0.185}
    coef_addr    {0.000 0.213}
    coef_wdata   {0.000 0.353}
    col_data     {0.000 0.073}
    row_amp      {0.000 0.238}
    row_phase    {0.000 0.231}
    scan_in      {0.000 0.576}
  }
}
